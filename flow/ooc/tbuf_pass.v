// ============================================================================
// tbuf_pass.v : tristate buffer as a plain wire, out of context only
// ============================================================================

module \$_TBUF_ (input A, input E, output Y);
  assign Y = A;
endmodule
