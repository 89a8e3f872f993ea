# Run floorplan-01: placement regions for the static placer

This run gives nextpnr placement regions for the netlist of commit 83a4302
and compares the result with pnr-22, which places the same netlist with the
pins as its only constraints. The regions are `flow/floorplan.tsv`, made by
`tools/floorplan_regions.py` from the LPF and the Trellis database, and
`flow/floorplan.py` applies them before placement when `flow/pnr.sh` runs
with `FLOORPLAN=flow/floorplan.tsv`. The default run and CI give no regions.

## Regions

Each receive MAC and its FIFO take a box of 20 columns at the die edge beside
their RXD and RX_CTL pins, the clk_sram side of the stream table takes the
top 14 rows under the SRAM pins, and each lane takes a band across the die
between its N6 and N3 ports. A flip-flop takes the region of the LUT that
drives its data input, and a LUT RAM block that of its RAM, because nextpnr
packs each pair into one cluster, and a cluster split between two disjoint
regions made the static placer's legaliser run without end (215 such
pairs). 94,810 cells were constrained to 17 regions, 5,997 of them through
their cluster.

## Figures

A placement of seed 2 alone shows that `--placer static` honours the
regions: 396 logic cells of 94,810 lie outside their region, the largest
count being 112 cells of N6 port 0's receive MAC. The placer's timing
estimate fell well below that of the same seed without regions, as listed
below (MHz, placer estimates before routing).

| Seed | Regions | clk_core | clk_sram | clk_tx |
|---|---|---|---|---|
| 2 | none (pnr-22) | 72.36 | 111.23 | 95.44 |
| 2 | floorplan | 42.45 | 104.00 | 47.04 |
| 1 | none (pnr-22) | 71.09 | 110.47 | 102.08 |
| 1 | floorplan | 40.85 | 122.87 | 56.01 |
| 4 | none (pnr-22) | 70.87 | 116.56 | 108.98 |
| 4 | floorplan | 33.75 | 96.01 | 41.28 |

Seeds 1 to 4 were then placed and routed with the regions, four side by
side. None routed. The results are set beside pnr-22 below.

| Seed | pnr-22, no regions | floorplan-01, regions |
|---|---|---|
| 1 | not routed, 55,215 overused wires after 4,516 s of router1 | not routed, 209,205 overused after 3,476 s |
| 2 | not routed, 189,959 overused after 3,823 s | not routed, 268,354 overused after 3,132 s |
| 3 | met, 96.85 / 177.62 / 145.86 MHz | final legalisation still running after 70 minutes |
| 4 | met, 93.88 / 167.73 / 148.96 MHz | not routed, 287,973 overused after 2,734 s |

The runs were stopped. The placed wirelength of seed 1 rose from 456,296 to
636,515 with the regions, the placer's estimate of clk_core fell to about
half, and seeds 1 and 2 were left with 1.4 to 3.8 times as many overused
wires as without regions. A likely cause, not shown by a run, is that the
lane bands overlap, since each lane must reach both its N6 port on the left
and its N3 port on the right, so they hold the lanes no tighter than the
placer does alone, while the receive MAC boxes and the table band pull
cells away from the lanes that use them. The regions are not adopted,
and Specification section 2.3 gives the placement of pnr-22 seed 4. The
placement picture of the seed 2 placement with regions is in
floorplan-01-placement.png.

## Not checked

The other placer (`--placer sa`) was not tried with the regions, because
the static placer honours them. Smaller or differently shaped regions, such
as the receive MACs alone, were not tried. The runs shared the machine with
the CI dry runs.
