# ============================================================================
# pins.lpf : pins and clock of the hold case designs
# ============================================================================
FREQUENCY PORT "clk"     125.0 MHz;

LOCATE COMP "clk"     SITE "H2";
LOCATE COMP "din"     SITE "L3";
LOCATE COMP "dout[0]" SITE "N3";
LOCATE COMP "dout[1]" SITE "M3";

IOBUF PORT "clk"     IO_TYPE=LVCMOS25;
IOBUF PORT "din"     IO_TYPE=LVCMOS25;
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS25;
