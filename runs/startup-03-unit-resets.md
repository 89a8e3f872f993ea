# Run startup-03: the card's own start-up on the RTL of 83a4302

This run repeats startup-02 on the RTL of commit 83a4302, in which the meters
and the sessions take rst_core through synchronizers of their own and so
leave the card reset one cycle later than the other units. `make startup`
builds the testbench with `TB_DEFINES="+define+TB_HOLD_LOG2=18"`, so the card
reset is held for 2^18 oscillator cycles and `upf_top` keeps its full
CLEAR_WORDS of 524,288, and runs smoke and uplink_smoke side by side.

## Figures

Both tests pass. The lines below are from their logs.

    [10488000.0 ns] smoke: card running
    [13989880.0 ns] smoke: stream table ready
    [14268721.0 ns] smoke: sent 28, forwarded 24, shed 0, miss 4, blocked 0, red 0, meter ops 24
    test smoke: PASSED
    [10488000.0 ns] uplink_smoke: card running
    [13989880.0 ns] uplink_smoke: stream table ready
    [14279281.0 ns] uplink_smoke: uplink sent 41, forwarded 24, replies 8, egress drops 2, lost 0,
                    dropped by reason 1:1 2:2 7:1 11:1 12:1 13:1
    test uplink_smoke: PASSED

The card leaves reset 10.488 ms after the start and the table clear then
takes 3.50 ms, both as in startup-02, and both tests forward the same frames
as there. The build and both runs took 32 minutes in all with two jobs,
beside place and route and the long set.

## Not checked

Only these two tests ran with the full reset hold and table clear.
