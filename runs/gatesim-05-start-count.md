# Run gatesim-05: smoke tests of both directions on the netlist of 16e76db

This run simulates the synthesized netlist of commit 16e76db, the netlist
that pnr-25 places and routes, through `make gatesim` with the models of
gatesim-01. Against gatesim-04 (4cf79bb) the netlist holds the frame start
counts of the transmit MACs, their synchronizers into the receive ports,
the 38-bit receive FIFOs and the start count match in class0_excuse.

## Figures

Both tests pass on the netlist. The lines below are from their logs.

    smoke: sent 28, forwarded 24, shed 0, miss 4, blocked 0, red 0, meter ops 0
    smoke: largest class 0 residence 760.0 ns
    uplink_smoke: uplink sent 41, forwarded 24, replies 8, egress drops 2, lost 0,
                  dropped by reason 1:1 2:2 7:1 11:1 12:1 13:1
    uplink_smoke: largest uplink class 0 residence 649.5 ns
    gatesim: smoke and uplink_smoke on the synthesized netlist, build and run 5195 s

The frames forwarded and dropped and the largest class 0 residences are
those of gatesim-04. The build and the two simulations ran beside place
and route, the long top-level tests and a CI dry run.

## Not checked

Neither smoke test puts a class 0 frame behind another frame on the wire,
so the start count match itself is simulated on the netlist only as far as
the counts and stamps of these frames go. The unit netlist of the receive
port (`make gatesim-units`, run by CI) steps the start count through its
Gray code during its frames and compares every lane word, the stamp
included, with the RTL.
