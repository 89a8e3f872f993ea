// ============================================================================
// regbus_master.sv : register bus master behind the quad-SPI port
// ============================================================================

module regbus_master (
  input  logic        clk_core,
  input  logic        rst_card_core,
  input  logic        rst_core,
  input  wire         qspi_cs_n,

  input  logic        cmd_valid,
  input  logic [56:0] cmd_data,
  output logic        cmd_take,

  output logic        resp_write,
  output logic [33:0] resp_data,
  input  logic [2:0]  resp_free,

  output logic        bus_req,
  output logic        bus_we,
  output logic [23:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // Three words outstanding: the one being shifted out and two ahead
  localparam logic [2:0] PREFETCH_FREE = 3'd2;

  typedef enum logic [1:0] {IDLE, WRITE, READ_WAIT, READ_NEXT} state_t;

  state_t     state;
  logic [1:0] epoch;

  logic [1:0]  cmd_epoch;
  logic        cmd_write;
  logic [21:0] cmd_address;
  logic [31:0] cmd_wdata;

  assign {cmd_epoch, cmd_write, cmd_address, cmd_wdata} = cmd_data;

  // Prefetch stops once CS_N has been seen high, so a fetch for a finished
  // burst never delays the next command. CS_N is high for at least 40 ns,
  // which the synchronizer always catches.
  logic selected, burst_over;

  sync_2ff select_sync (.clk(clk_core), .rst(rst_card_core), .d(!qspi_cs_n), .q(selected));

  // rst_core is asserted at once by its reset synchronizer, so it is taken
  // through a synchronizer of its own before state, bus_req and cmd_take see it
  logic core_held;

  sync_2ff #(.RESET_VALUE(1'b1)) core_sync (
    .clk(clk_core), .rst(rst_card_core), .d(rst_core), .q(core_held)
  );

  // The master sees only the card reset. While rst_core is asserted it holds
  // its access, so a host write of the core reset is never replayed or lost.
  always_ff @(posedge clk_core or posedge rst_card_core) begin
    if (rst_card_core) begin
      state      <= IDLE;
      burst_over <= 1'b0;
      epoch      <= '0;
      cmd_take   <= 1'b0;
      bus_req    <= 1'b0;
      bus_we     <= 1'b0;
      bus_addr   <= '0;
      bus_wdata  <= '0;
      resp_write <= 1'b0;
      resp_data  <= '0;
    end else begin
      cmd_take   <= 1'b0;
      resp_write <= 1'b0;
      if (!selected) burst_over <= 1'b1;

      unique case (state)

        IDLE: begin
          if (cmd_valid && !cmd_take && !core_held) begin
            bus_addr   <= cmd_address;
            bus_wdata  <= cmd_wdata;
            bus_we     <= cmd_write;
            epoch      <= cmd_epoch;
            cmd_take   <= 1'b1;
            burst_over <= !selected;
            if (cmd_write) begin
              bus_req <= 1'b1;
              state   <= WRITE;
            end else begin
              state <= READ_NEXT;
            end
          end
        end

        WRITE: begin
          if (bus_ack) begin
            bus_req <= 1'b0;
            state   <= IDLE;
          end
        end

        // Prefetch ahead until a new command arrives
        READ_NEXT: begin
          if ((cmd_valid && !cmd_take) || burst_over) begin
            state <= IDLE;
          end else if (resp_free > PREFETCH_FREE - 3'd1 && !resp_write && !core_held) begin
            bus_req <= 1'b1;
            state   <= READ_WAIT;
          end
        end

        default: begin
          if (bus_ack) begin
            bus_req    <= 1'b0;
            bus_addr   <= bus_addr + 1'b1;
            resp_write <= 1'b1;
            resp_data  <= {epoch, bus_rdata};
            state      <= READ_NEXT;
          end
        end

      endcase
    end
  end

endmodule
