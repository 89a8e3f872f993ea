// ============================================================================
// qspi_host.sv : quad-SPI host, mode 0, four-line command to data
// ============================================================================

`timescale 1ns / 1fs

package qspi_host_pkg;

  class qspi_request;
    bit          write;
    logic [23:0] address;
    int          count;
    logic [31:0] words[$];
    int          ticket;
  endclass

endpackage

module qspi_host
  import tb_regs_pkg::*;
  import qspi_host_pkg::*;
#(
  parameter string NAME = "qspi"
) (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  real     sclk_mhz   = QSPI_SCLK_MHZ;
  real     cs_hold_ns = QSPI_CS_HOLD_NS;
  real     cs_high_ns = QSPI_CS_HIGH_NS;
  int      dummy      = QSPI_DUMMY;
  bit      verbose    = 0;

  int      transactions = 0;
  int      errors       = 0;
  realtime last_cs_rise = 0;

  logic [3:0] drive;
  logic       drive_enable;

  assign io = drive_enable ? drive : 4'bzzzz;

  initial begin
    sclk         = 0;
    cs_n         = 1;
    drive        = 4'h0;
    drive_enable = 0;
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Callers queue requests and wait for their ticket; one process drives the
  // pins, so the bit-level code exists once however many callers there are.
  qspi_request queue[$];
  int          issued    = 0;
  int          completed = 0;

  task automatic transfer(qspi_request request);
    int ticket = issued++;
    request.ticket = ticket;
    queue.push_back(request);
    wait (completed > ticket);
  endtask

  task automatic write_burst(logic [23:0] address, logic [31:0] words[$]);
    qspi_request request;
    request = new();
    request.write   = 1;
    request.address = address;
    request.words   = words;
    request.count   = words.size();
    transfer(request);
  endtask

  task automatic read_burst(logic [23:0] address, int count, output logic [31:0] words[$]);
    qspi_request request;
    request = new();
    request.write   = 0;
    request.address = address;
    request.count   = count;
    transfer(request);
    words = request.words;
  endtask

  task automatic write(logic [23:0] address, logic [31:0] data);
    qspi_request request;
    request = new();
    request.write   = 1;
    request.address = address;
    request.words.push_back(data);
    request.count   = 1;
    transfer(request);
  endtask

  task automatic read(logic [23:0] address, output logic [31:0] data);
    qspi_request request;
    request = new();
    request.write   = 0;
    request.address = address;
    request.count   = 1;
    transfer(request);
    data = request.words[0];
  endtask

  // --------------------------------------------------------------------------
  // Bit level
  // --------------------------------------------------------------------------
  function automatic real half_ns();
    return 500.0 / sclk_mhz;
  endfunction

  // CS_N rises cs_hold_ns after the last rising SCLK edge; at the legal
  // minimum that is the moment SCLK returns low.
  task automatic finish_transfer();
    real hold = cs_hold_ns;
    if (hold >= half_ns()) begin
      #(half_ns());
      sclk = 0;
      if (hold > half_ns()) #(hold - half_ns());
    end else begin
      #(hold);
    end
    sclk         = 0;
    cs_n         = 1;
    drive_enable = 0;
    last_cs_rise = $realtime;
    transactions++;
  endtask

  initial forever begin
    qspi_request request;
    logic [31:0] header;
    logic [31:0] word;
    real         since;

    wait (queue.size() > 0);
    request = queue.pop_front();

    // Command and address
    since = $realtime - last_cs_rise;
    if (since < cs_high_ns) #(cs_high_ns - since);
    header       = {request.write ? QSPI_CMD_WRITE : QSPI_CMD_READ, request.address};
    cs_n         = 0;
    drive_enable = 1;
    for (int n = 7; n >= 0; n--) begin
      drive = header[4*n +: 4];
      #(half_ns());
      sclk = 1;
      #(half_ns());
      sclk = 0;
    end

    if (request.write) begin
      for (int w = 0; w < request.count; w++)
        for (int n = 7; n >= 0; n--) begin
          drive = request.words[w][4*n +: 4];
          #(half_ns());
          sclk = 1;
          if (w == request.count - 1 && n == 0) break;
          #(half_ns());
          sclk = 0;
        end
      finish_transfer();
      if (verbose)
        foreach (request.words[i])
          $display("[%0t] %s write %06h = %08h", $realtime, NAME, request.address + 24'(4 * i),
                   request.words[i]);
    end else begin
      drive_enable = 0;
      repeat (dummy) begin
        #(half_ns());
        sclk = 1;
        #(half_ns());
        sclk = 0;
      end
      request.words.delete();
      for (int w = 0; w < request.count; w++) begin
        for (int n = 7; n >= 0; n--) begin
          #(half_ns());
          sclk = 1;
          word[4*n +: 4] = io;
          if (w == request.count - 1 && n == 0) break;
          #(half_ns());
          sclk = 0;
        end
        request.words.push_back(word);
        if ($isunknown(word)) begin
          errors++;
          $display("[%0t] ERROR %s: read %06h returned %08h", $realtime, NAME,
                   request.address + 24'(4 * w), word);
        end
        if (verbose)
          $display("[%0t] %s read %06h = %08h", $realtime, NAME, request.address + 24'(4 * w), word);
      end
      finish_transfer();
    end
    completed++;
  end

endmodule
