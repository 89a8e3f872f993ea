# Run gatesim-04: smoke tests of both directions on the netlist of 4cf79bb

This run simulates the synthesized netlist of commit 4cf79bb, the netlist
that pnr-24 places and routes, through `make gatesim` with the models of
gatesim-01. Against gatesim-03 (83a4302) the netlist holds the class 0
excuse from the transmitter's wire reports, the corrected wire report
constants and the split lane register read mux.

## Figures

Both tests pass on the netlist. The lines below are from their logs.

    [14268721.0 ns] smoke: sent 28, forwarded 24, shed 0, miss 4, blocked 0, red 0, meter ops 0
    [14279281.0 ns] uplink_smoke: uplink sent 41, forwarded 24, replies 8, egress drops 2, lost 0,
                    dropped by reason 1:1 2:2 7:1 11:1 12:1 13:1
    gatesim: smoke and uplink_smoke on the synthesized netlist, build and run 4704 s

The frames forwarded and dropped and the times at which each test ends are
the same as in gatesim-03. The build and the two simulations ran at reduced
priority beside place and route and the top-level tests.

## Not checked

The netlist of 4191807, whose only change is the form of class0_excuse's
reset (loops in place of assignment patterns), was not simulated.
