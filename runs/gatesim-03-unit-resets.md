# Run gatesim-03: smoke tests of both directions on the netlist of 83a4302

This run simulates the synthesized netlist of commit 83a4302, the netlist
that pnr-22 places and routes, through `make gatesim` with the models of
gatesim-01. Against gatesim-02 (f17f8d3) the netlist holds every RTL change
since, among them the receive MAC's reset and RX_ER handling, the reset
mends of the register bus, the table link, the egress and the meters and
sessions, the table clear, the meter read path and both class 0 admissions.

## Figures

Both tests pass on the netlist. The lines below are from their logs.

    [14268721.0 ns] smoke: sent 28, forwarded 24, shed 0, miss 4, blocked 0, red 0, meter ops 0
    [14268721.0 ns] smoke: largest class 0 residence 760.0 ns
    [14279281.0 ns] uplink_smoke: uplink sent 41, forwarded 24, replies 8, egress drops 2, lost 0,
                    dropped by reason 1:1 2:2 7:1 11:1 12:1 13:1
    [14279281.0 ns] uplink_smoke: largest uplink class 0 residence 649.5 ns
    gatesim: smoke and uplink_smoke on the synthesized netlist, build and run 6119 s

The netlist run holds the card reset for its full length, as startup-03
does with the RTL, and both forward the same frames at the same times: 24
of 28 downlink frames with 4 misses at 14,268,721 ns, and 24 of 41 uplink
frames with 8 replies and the same drops by reason at 14,279,281 ns, with
the same largest class 0 residences of 760.0 and 649.5 ns. The
build and the two simulations took 102 minutes side by side, on a machine
loaded with place and route and the long set.

## Not checked

The limits of the block RAM model in gatesim-01 still apply, and meter
operations are not visible to the testbench in the netlist build. Only
these two tests ran on the netlist.
