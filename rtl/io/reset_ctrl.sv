// ============================================================================
// reset_ctrl.sv : card reset and host-requested domain resets
// ============================================================================

module reset_ctrl #(
  parameter int HOLD_LOG2     = 18,
  parameter int DELAY_CYCLES  = 8,
  parameter int PULSE_CYCLES  = 16,
  parameter int DOMAINS       = 11
) (
  input  wire                osc_25,
  input  wire                card_rst_n,
  input  logic               lock_tx,
  input  logic               lock_core,

  output logic               rst_card,

  // Held request from clk_core
  input  logic               request,
  input  logic [DOMAINS-1:0] request_bits,
  output logic               request_ack,

  output logic [DOMAINS-1:0] pulse,
  output logic [DOMAINS-1:0] waiting,

  // clk_sram reset taken only at a table move boundary
  output logic               sram_quiesce_req,
  input  logic               sram_quiesce_ack,
  output logic               sram_clear_on_start
);

  localparam int SRAM = 1;

  // --------------------------------------------------------------------------
  // Card reset
  // --------------------------------------------------------------------------
  logic [1:0]         pin_stages;
  logic               lock_tx_ok, lock_core_ok;
  logic [HOLD_LOG2:0] hold;

  always_ff @(posedge osc_25 or negedge card_rst_n) begin
    if (!card_rst_n) pin_stages <= '0;
    else             pin_stages <= {pin_stages[0], 1'b1};
  end

  sync_2ff #(.WIDTH(2)) lock_sync (
    .clk(osc_25), .rst(!card_rst_n), .d({lock_tx, lock_core}), .q({lock_tx_ok, lock_core_ok})
  );

  always_ff @(posedge osc_25 or negedge card_rst_n) begin
    if (!card_rst_n) begin
      hold     <= '0;
      rst_card <= 1'b1;
    end else if (!(pin_stages[1] && lock_tx_ok && lock_core_ok)) begin
      hold     <= '0;
      rst_card <= 1'b1;
    end else if (!hold[HOLD_LOG2]) begin
      hold     <= hold + 1'b1;
    end else begin
      rst_card <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Host requests
  // --------------------------------------------------------------------------
  logic request_sync;

  sync_2ff request_stage (.clk(osc_25), .rst(rst_card), .d(request), .q(request_sync));

  typedef enum logic [1:0] {IDLE, DELAY, QUIESCE, ASSERT} state_t;

  logic quiesce_ack_sync;

  sync_2ff quiesce_stage (.clk(osc_25), .rst(rst_card), .d(sram_quiesce_ack), .q(quiesce_ack_sync));

  state_t                             state;
  logic [DOMAINS-1:0]                 pending, active, taken;
  logic [$clog2(PULSE_CYCLES + 1):0]  timer;

  // The held bus is stable while the synchronized request is high
  assign taken = (request_sync && !request_ack) ? request_bits : '0;

  always_ff @(posedge osc_25 or posedge rst_card) begin
    if (rst_card) begin
      request_ack         <= 1'b0;
      pending             <= '0;
      active              <= '0;
      pulse               <= '0;
      timer               <= '0;
      state               <= IDLE;
      sram_quiesce_req    <= 1'b0;
      sram_clear_on_start <= 1'b1;
      waiting             <= '0;
    end else begin
      // Read-back as a register equal to pending | active after the edge, so
      // the clk_core synchronizer never takes a gap while a bit moves from
      // pending to active
      if (state == ASSERT && timer == $bits(timer)'(PULSE_CYCLES - 1)) waiting <= pending | taken;
      else                                                                waiting <= pending | active | taken;

      if (request_sync && !request_ack) request_ack <= 1'b1;
      else if (!request_sync)           request_ack <= 1'b0;

      unique case (state)
        IDLE: begin
          pulse   <= '0;
          pending <= pending | taken;
          if (pending != '0) begin
            active  <= pending;
            pending <= taken;
            timer   <= '0;
            state   <= DELAY;
          end
        end
        DELAY: begin
          pending <= pending | taken;
          timer   <= timer + 1'b1;
          if (timer == $bits(timer)'(DELAY_CYCLES - 1)) begin
            timer            <= '0;
            sram_quiesce_req <= active[SRAM];
            state            <= QUIESCE;
          end
        end

        // The table grants the clk_sram reset between moves, after its
        // posted writes, so no entry is left torn
        QUIESCE: begin
          pending <= pending | taken;
          if (!active[SRAM] || quiesce_ack_sync) begin
            pulse <= active;
            state <= ASSERT;
            if (active[SRAM]) sram_clear_on_start <= 1'b0;
          end
        end

        default: begin
          pending <= pending | taken;
          timer   <= timer + 1'b1;
          if (timer == $bits(timer)'(PULSE_CYCLES - 1)) begin
            pulse            <= '0;
            active           <= '0;
            sram_quiesce_req <= 1'b0;
            state            <= IDLE;
          end
        end
      endcase
    end
  end


endmodule
