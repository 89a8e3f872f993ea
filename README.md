# titmouse-upf

titmouse-upf is the FPGA image of a four-lane TSN-to-5G user-plane card on a Lattice LFE5U-85F, speed grade 8,
CABGA554. Lane n takes 802.1Q-tagged frames from N6 port n, finds their stream in a 32,768-stream table held in
an external 36-bit synchronous SRAM, meters them and sends them GTP-U encapsulated on N3 port n. The uplink
takes G-PDUs from N3 port n, checks TEID and QFI and sends the inner frame on N6 port n. A quad-SPI register
port installs streams, PDU sessions and meters.

## 1 Building and testing

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It checks the tools, the pin plan, lints the RTL, runs the reference model's unit tests, the unit testbenches
and the short top-level testbench, synthesizes the whole design with Yosys and places, routes and packs it with
nextpnr-ecp5 and ecppack. Steps that are known to fail are listed in `tests/known_failures.txt` and below.

| Target | Result |
|---|---|
| `make lint` | Verilator lint of the whole design |
| `make synth` | Yosys `synth_ecp5` with `read_slang` |
| `make pnr SEED=n` | nextpnr-ecp5 `--placer static`, checked by `flow/check_pnr.py` |
| `make pack SEED=n` | ecppack bitstream |
| `make model` | Murphi protocol models (installs rumur), outside CI |
| `make release` | every full-size result from committed files, outside CI |

## 2 Status

This section is kept with the figures of the commit named in it.

## 3 Known issues

Each missed target, failing test and part not yet built is listed here with its reason.
