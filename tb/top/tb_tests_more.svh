// ============================================================================
// tb_tests_more.svh : register, command, error and management tests
// ============================================================================

  // ==========================================================================
  // Registers not named elsewhere in the testbench
  // ==========================================================================
  localparam logic [23:0] REG_LED           = 24'h000028;
  localparam logic [23:0] REG_MDIO_COMMAND0 = 24'h000040;
  localparam logic [23:0] REG_MDIO_DATA0    = 24'h000044;
  localparam logic [23:0] REG_MDIO_COMMAND1 = 24'h000048;
  localparam logic [23:0] REG_MDIO_DATA1    = 24'h00004C;
  localparam logic [23:0] REG_CMD_COMMAND   = 24'h000110;
  localparam logic [23:0] REG_CMD_DROPPED   = 24'h000128;
  localparam logic [23:0] REG_CMD_REASON    = 24'h00012C;
  localparam logic [23:0] REG_CMD_IRQ       = 24'h000134;
  localparam logic [23:0] REG_CMD_CHAIN_MAX = 24'h000138;

  localparam int STATUS_BAD_OPCODE = 7;

  // ==========================================================================
  // Register helpers
  // ==========================================================================
  // Bits outside the field are written as ones and not compared
  task automatic field_write_check(logic [23:0] address, logic [31:0] mask, string what);
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (patterns[i]) begin
      reg_write(address, patterns[i] | ~mask);
      field_expect(address, mask, patterns[i], what);
    end
  endtask

  // Writes must leave a read-only register as it was
  task automatic read_only_check(logic [23:0] address, logic [31:0] mask, string what);
    logic [31:0] original;
    reg_read(address, original);
    reg_write(address, ~original);
    field_expect(address, mask, original, {what, " after a write"});
  endtask

  // ==========================================================================
  // MDIO PHYs
  // ==========================================================================
  // One model answers every PHY address of a bus. It samples MDIO at each
  // rising MDC edge and drives read data 290 ns after it, close to the latest
  // that the interface timing allows.
  localparam realtime MDIO_DRIVE_NS = 290.0;

  logic [15:0] mdio_registers [2][32][32];
  bit          mdio_written   [2][32][32];
  logic [1:0]  mdio_oe  = 2'b00;
  logic [1:0]  mdio_out = 2'b11;
  int          mdio_state     [2];
  int          mdio_ones      [2];
  int          mdio_count     [2];
  logic [13:0] mdio_header    [2];
  logic [15:0] mdio_shift     [2];
  int          mdio_frames    [2];
  realtime     mdio_last_rise [2];
  realtime     mdio_shortest  [2] = '{1.0e9, 1.0e9};

  assign n6_mdio = mdio_oe[0] ? mdio_out[0] : 1'bz;
  assign n3_mdio = mdio_oe[1] ? mdio_out[1] : 1'bz;

  function automatic logic [15:0] mdio_default(int bus, int phy, int register);
    return {1'(bus), 5'(phy), 5'(register), 5'b10101};
  endfunction

  function automatic logic [15:0] mdio_value(int bus, int phy, int register);
    return mdio_written[bus][phy][register] ? mdio_registers[bus][phy][register] :
                                              mdio_default(bus, phy, register);
  endfunction

  // Level to drive after this edge, or -1 to release the line
  function automatic int mdio_edge(int bus, logic level);
    int          drive = -1;
    logic [4:0]  phy, register;
    bit          read;

    if (mdio_last_rise[bus] > 0 && $realtime - mdio_last_rise[bus] < mdio_shortest[bus])
      mdio_shortest[bus] = $realtime - mdio_last_rise[bus];
    mdio_last_rise[bus] = $realtime;

    phy      = mdio_header[bus][9:5];
    register = mdio_header[bus][4:0];
    read     = mdio_header[bus][11:10] == 2'b10;

    case (mdio_state[bus])
      // Preamble, then the start bits
      0: begin
        if (level === 1'b1) begin
          mdio_ones[bus]++;
        end else begin
          if (mdio_ones[bus] >= 32 && level === 1'b0) begin
            mdio_state[bus]  = 1;
            mdio_header[bus] = '0;
            mdio_count[bus]  = 1;
          end else if (mdio_ones[bus] > 0) begin
            fail($sformatf("MDIO bus %0d frame after %0d preamble bits", bus, mdio_ones[bus]));
          end
          mdio_ones[bus] = 0;
        end
      end

      // Start, opcode, PHY and register addresses
      1: begin
        mdio_header[bus] = {mdio_header[bus][12:0], level};
        mdio_count[bus]++;
        if (mdio_count[bus] == 14) begin
          if (mdio_header[bus][13:12] != 2'b01 || mdio_header[bus][11:10] == 2'b00 ||
              mdio_header[bus][11:10] == 2'b11)
            fail($sformatf("MDIO bus %0d start and opcode bits %04b", bus,
                           mdio_header[bus][13:10]));
          mdio_state[bus] = 2;
          mdio_count[bus] = 0;
        end
      end

      // Turnaround and data
      default: begin
        mdio_count[bus]++;
        if (read) begin
          logic [15:0] data = mdio_value(bus, phy, register);
          if (mdio_count[bus] == 1) drive = 0;
          else if (mdio_count[bus] <= 17) drive = int'(data[17 - mdio_count[bus]]);
        end else begin
          if (mdio_count[bus] == 1 && level !== 1'b1) fail($sformatf("MDIO bus %0d turnaround bit 1 is %b", bus, level));
          if (mdio_count[bus] == 2 && level !== 1'b0) fail($sformatf("MDIO bus %0d turnaround bit 2 is %b", bus, level));
          if (mdio_count[bus] >= 3) mdio_shift[bus] = {mdio_shift[bus][14:0], level};
          if (mdio_count[bus] == 18) begin
            mdio_registers[bus][phy][register] = mdio_shift[bus];
            mdio_written[bus][phy][register]   = 1;
          end
        end
        if (mdio_count[bus] == 18) begin
          mdio_state[bus] = 0;
          mdio_ones[bus]  = 0;
          mdio_frames[bus]++;
        end
      end
    endcase
    return drive;
  endfunction

  int mdio_level [2];

  always @(posedge n6_mdc) begin
    mdio_level[0] = mdio_edge(0, n6_mdio);
    #(MDIO_DRIVE_NS);
    mdio_oe[0]  = mdio_level[0] >= 0;
    mdio_out[0] = mdio_level[0] == 1;
  end

  always @(posedge n3_mdc) begin
    mdio_level[1] = mdio_edge(1, n3_mdio);
    #(MDIO_DRIVE_NS);
    mdio_oe[1]  = mdio_level[1] >= 0;
    mdio_out[1] = mdio_level[1] == 1;
  end

  function automatic logic [31:0] mdio_command(bit read, int phy, int register, logic [15:0] data);
    return {4'd0, read, 1'b0, 5'(phy), 5'(register), data};
  endfunction

  task automatic mdio_wait(int bus, output logic [31:0] data);
    realtime limit = $realtime + 60000.0;
    do begin
      reg_read(bus ? REG_MDIO_DATA1 : REG_MDIO_DATA0, data);
      if ($realtime > limit) begin
        fail($sformatf("MDIO bus %0d still busy after 60 us", bus));
        return;
      end
      if (data[31]) #2000;
    end while (data[31]);
  endtask

  // ==========================================================================
  // Stream table hash
  // ==========================================================================
`include "hash_consts.svh"

  function automatic logic [63:0] hash_mix(logic [62:0] key);
    logic [63:0] x = {1'b1, key};
    logic [63:0] moved;
    logic [63:0] round_constant [5] = '{HASH_RC0, HASH_RC1, HASH_RC2, HASH_RC3, HASH_RC4};
    logic [3:0]  sbox [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                               4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
    for (int r = 0; r < HASH_ROUNDS; r++) begin
      x = x ^ round_constant[r];
      for (int i = 0; i < 16; i++) x[4*i +: 4] = sbox[x[4*i +: 4]];
      moved     = '0;
      moved[63] = x[63];
      for (int i = 0; i < 63; i++) moved[(16 * i) % 63] = x[i];
      x = moved;
    end
    return x;
  endfunction

  function automatic logic [15:0] hash_index(int way, logic [63:0] mixed);
    logic [15:0] index;
    for (int j = 0; j < 16; j++)
      index[j] = ^(mixed & (way == 0 ? HASH_M0[64*j +: 64] : HASH_M1[64*j +: 64]));
    return index;
  endfunction

  function automatic logic [15:0] hash_slot(int way, logic [62:0] key);
    return hash_index(way, hash_mix(key));
  endfunction

  // Vectors of the hash section of the specification
  function automatic bit hash_self_check();
    logic [62:0] keys [4] = '{63'h0000000000000000, 63'h0100000000008325,
                              63'h000D908000080050, 63'h7FFFFFFFFFFFFFFF};
    logic [15:0] way0 [4] = '{16'hC65A, 16'h29B1, 16'h1930, 16'h76ED};
    logic [15:0] way1 [4] = '{16'hDF55, 16'hC0B1, 16'h7D00, 16'hC1AA};
    foreach (keys[i])
      if (hash_slot(0, keys[i]) != way0[i] || hash_slot(1, keys[i]) != way1[i]) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Port block registers
  // ==========================================================================
  task automatic port_reset_values(int lane);
    string n6 = $sformatf("N6 port %0d ", lane);
    string n3 = $sformatf("N3 port %0d ", lane);

    // N6 block
    field_expect(port_reg(lane, N6_PCP_CLASS), 32'h0000_FFFF, PCP_CLASS_RESET, {n6, "PCP_CLASS"});
    field_expect(port_reg(lane, N6_C0_LIMIT), 32'h0000_FFFF, C0_LIMIT_RESET, {n6, "C0_LIMIT"});
    for (int c = 0; c < 4; c++) begin
      field_expect(port_reg(lane, N6_GREEN + 24'(8 * c)), 32'h0000_07FF, GREEN_RESET,
                   {n6, $sformatf("GREEN[%0d]", c)});
      field_expect(port_reg(lane, N6_YELLOW + 24'(8 * c)), 32'h0000_07FF, YELLOW_RESET,
                   {n6, $sformatf("YELLOW[%0d]", c)});
    end
    field_expect(port_reg(lane, PORT_TX_FRAMES), '1, 0, {n6, "TX_FRAMES"});
    field_expect(port_reg(lane, PORT_TX_BYTES),  '1, 0, {n6, "TX_BYTES"});
    for (int r = 1; r <= N6_REASONS; r++)
      field_expect(port_reg(lane, N6_DROPS + 24'(4 * r)), '1, 0, {n6, $sformatf("DROP[%0d]", r)});

    // N3 block
    field_expect(port_reg(4 + lane, N3_MAC_HI),   32'h0000_FFFF, 0,              {n3, "MAC_HI"});
    field_expect(port_reg(4 + lane, N3_MAC_LO),   '1,            0,              {n3, "MAC_LO"});
    field_expect(port_reg(4 + lane, N3_IPV4),     '1,            0,              {n3, "IPV4"});
    field_expect(port_reg(4 + lane, N3_C0_LIMIT), 32'h0000_FFFF, C0_LIMIT_RESET, {n3, "C0_LIMIT"});
    for (int c = 0; c < 4; c++) begin
      field_expect(port_reg(4 + lane, N3_GREEN + 24'(8 * c)), 32'h0000_07FF, GREEN_RESET,
                   {n3, $sformatf("GREEN[%0d]", c)});
      field_expect(port_reg(4 + lane, N3_YELLOW + 24'(8 * c)), 32'h0000_07FF, YELLOW_RESET,
                   {n3, $sformatf("YELLOW[%0d]", c)});
    end
    field_expect(port_reg(4 + lane, N3_IDSEQ),       '1, 0, {n3, "IDSEQ"});
    field_expect(port_reg(4 + lane, PORT_TX_FRAMES), '1, 0, {n3, "TX_FRAMES"});
    field_expect(port_reg(4 + lane, PORT_TX_BYTES),  '1, 0, {n3, "TX_BYTES"});
    for (int r = 1; r <= N3_REASONS; r++)
      field_expect(port_reg(4 + lane, N3_DROPS + 24'(4 * r)), '1, 0, {n3, $sformatf("DROP[%0d]", r)});
  endtask

  // Counters of reasons that cannot occur in a block read 0 whatever is
  // written, as unused offsets do
  task automatic port_write_checks(int lane);
    string n6 = $sformatf("N6 port %0d ", lane);
    string n3 = $sformatf("N3 port %0d ", lane);

    // N6 block
    field_write_check(port_reg(lane, N6_PCP_CLASS), 32'h0000_FFFF, {n6, "PCP_CLASS"});
    field_write_check(port_reg(lane, N6_C0_LIMIT),  32'h0000_FFFF, {n6, "C0_LIMIT"});
    for (int c = 0; c < 4; c++) begin
      field_write_check(port_reg(lane, N6_GREEN + 24'(8 * c)), 32'h0000_07FF,
                        {n6, $sformatf("GREEN[%0d]", c)});
      field_write_check(port_reg(lane, N6_YELLOW + 24'(8 * c)), 32'h0000_07FF,
                        {n6, $sformatf("YELLOW[%0d]", c)});
    end
    field_write_check(port_reg(lane, PORT_TX_FRAMES), '1, {n6, "TX_FRAMES"});
    field_write_check(port_reg(lane, PORT_TX_BYTES),  '1, {n6, "TX_BYTES"});
    for (int r = 1; r <= 15; r++) begin
      logic [23:0] address = port_reg(lane, N6_DROPS + 24'(4 * r));
      string       name    = {n6, $sformatf("DROP[%0d]", r)};
      if (r <= N6_REASONS) begin
        field_write_check(address, '1, name);
      end else begin
        reg_write(address, 32'hFFFF_FFFF);
        field_expect(address, '1, 0, name);
      end
    end

    // N3 block
    field_write_check(port_reg(4 + lane, N3_MAC_HI),   32'h0000_FFFF, {n3, "MAC_HI"});
    field_write_check(port_reg(4 + lane, N3_MAC_LO),   '1,            {n3, "MAC_LO"});
    field_write_check(port_reg(4 + lane, N3_IPV4),     '1,            {n3, "IPV4"});
    field_write_check(port_reg(4 + lane, N3_C0_LIMIT), 32'h0000_FFFF, {n3, "C0_LIMIT"});
    for (int c = 0; c < 4; c++) begin
      field_write_check(port_reg(4 + lane, N3_GREEN + 24'(8 * c)), 32'h0000_07FF,
                        {n3, $sformatf("GREEN[%0d]", c)});
      field_write_check(port_reg(4 + lane, N3_YELLOW + 24'(8 * c)), 32'h0000_07FF,
                        {n3, $sformatf("YELLOW[%0d]", c)});
    end
    field_write_check(port_reg(4 + lane, PORT_TX_FRAMES), '1, {n3, "TX_FRAMES"});
    field_write_check(port_reg(4 + lane, PORT_TX_BYTES),  '1, {n3, "TX_BYTES"});
    for (int r = 1; r <= 15; r++) begin
      logic [23:0] address = port_reg(4 + lane, N3_DROPS + 24'(4 * r));
      string       name    = {n3, $sformatf("DROP[%0d]", r)};
      if (uplink_reason(r)) begin
        field_write_check(address, '1, name);
      end else begin
        reg_write(address, 32'hFFFF_FFFF);
        field_expect(address, '1, 0, name);
      end
    end
  endtask

  // ==========================================================================
  // register_map
  // ==========================================================================
  // Reset values before any write, then every writable field
  task automatic test_register_map();
    logic [31:0] value;

    // PHY resets and LEDs while the card reset is held
    card_rst_n = 0;
    #3000;
    if (n6_phy_rst_n !== 4'b0000 || n3_phy_rst_n !== 4'b0000)
      fail($sformatf("PHY resets %b %b during the card reset", n6_phy_rst_n, n3_phy_rst_n));
    if (led !== 4'b0000) fail($sformatf("LEDs %b during the card reset", led));
    card_reset();
    if (n6_phy_rst_n !== 4'b1111 || n3_phy_rst_n !== 4'b1111)
      fail($sformatf("PHY resets %b %b after the card reset", n6_phy_rst_n, n3_phy_rst_n));
    if (led !== 4'b0001) fail($sformatf("LEDs %b with the card running and no traffic", led));
    if (irq_n !== 1'b1) fail("interrupt asserted after the card reset");

    // Global registers
    field_expect(REG_ID,          '1,            CARD_ID,      "ID");
    field_expect(REG_VERSION,     '1,            32'h0001_0000, "VERSION");
    field_expect(REG_SCRATCH,     '1,            32'd0,        "SCRATCH");
    field_expect(REG_STATUS,      32'h0000_FF03, 32'h0000_FF03, "STATUS");
    field_expect(REG_IRQ_STATUS,  '1,            32'd0,        "IRQ_STATUS");
    field_expect(REG_IRQ_ENABLE,  '1,            32'd0,        "IRQ_ENABLE");
    field_expect(REG_IRQ_PENDING, '1,            32'd0,        "IRQ_PENDING");
    field_expect(REG_RESET,       32'h0000_FF07, 32'd0,        "RESET_REQUEST");
    field_expect(REG_PHY_RESET,   32'h0000_00FF, 32'd0,        "PHY_RESET");
    field_expect(REG_LED,         32'h0000_00FF, 32'd0,        "LED");
    field_expect(REG_DRAIN_BOUND, 32'h0000_FFFF, 32'd150,      "DRAIN_BOUND");
    field_expect(REG_AGE_LIMIT,   32'h0000_FFFF, 32'd100,      "AGE_LIMIT");
    field_expect(REG_MDIO_COMMAND0, '1,          32'd0,        "MDIO_N6_COMMAND");
    field_expect(REG_MDIO_DATA0,  '1,            32'd0,        "MDIO_N6_DATA");
    field_expect(REG_MDIO_COMMAND1, '1,          32'd0,        "MDIO_N3_COMMAND");
    field_expect(REG_MDIO_DATA1,  '1,            32'd0,        "MDIO_N3_DATA");
    field_expect(REG_CLOCK_LOST,  32'h0000_00FF, 32'd0,        "CLOCK_LOST");

    // Stream command registers
    field_expect(REG_CMD_STATUS,    32'h0000_03FF, 32'h0000_0200, "command STATUS");
    field_expect(REG_CMD_REFUSED,   '1,            32'd0,         "REFUSED_COUNT");
    field_expect(REG_CMD_IRQ,       32'h0000_0001, 32'd0,         "REFUSED_IRQ");
    field_expect(REG_CMD_CHAIN_MAX, '1,            32'd16,        "CHAIN_MAX");

    // Port blocks of every lane
    for (int lane = 0; lane < 4; lane++) port_reset_values(lane);

    // Receive counters and status of all eight ports
    for (int port = 0; port < 8; port++) begin
      string name = $sformatf("port %0d ", port);
      for (int offset = 'hC0; offset <= 'hD4; offset += 4)
        field_expect(port_reg(port, 24'(offset)), '1, 0, {name, $sformatf("counter %02h", offset)});
      field_expect(port_reg(port, PORT_RX_STATUS), 32'h1, 0, {name, "RX_STATUS"});
    end

    // Unused offsets read 0 and take no write
    begin
      logic [23:0] unused[$] = '{24'h00001C, 24'h00002C, 24'h000038, 24'h00003C, 24'h000054,
                                 24'h0000FC, 24'h00013C, 24'h0001FC, 24'h001004, 24'h001008,
                                 24'h001030, 24'h001034, 24'h001040, 24'h0010BC, 24'h0010DC,
                                 24'h0010FC, 24'h001334, 24'h001434, 24'h001440, 24'h001478,
                                 24'h00147C, 24'h0014BC, 24'h0015DC, 24'h0017FC};
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hFFFF_FFFF);
        field_expect(unused[i], '1, 0, "unused offset");
      end
    end

    // Read-only registers
    read_only_check(REG_ID,          '1,            "ID");
    read_only_check(REG_VERSION,     '1,            "VERSION");
    read_only_check(REG_STATUS,      32'h0000_FF03, "STATUS");
    read_only_check(REG_IRQ_PENDING, '1,            "IRQ_PENDING");
    read_only_check(REG_MDIO_DATA0,  '1,            "MDIO_N6_DATA");
    read_only_check(REG_MDIO_DATA1,  '1,            "MDIO_N3_DATA");
    read_only_check(REG_CLOCK_LOST,  32'h0000_00FF, "CLOCK_LOST");
    read_only_check(REG_CMD_STATUS,  32'h0000_03FF, "command STATUS");
    read_only_check(REG_CMD_REFUSED, '1,            "REFUSED_COUNT");
    read_only_check(REG_CMD_CHAIN_MAX, '1,          "CHAIN_MAX");
    read_only_check(REG_CMD_RESULT_FIELDS, 32'h1FFF_BFFF, "RESULT_FIELDS");
    read_only_check(REG_CMD_RESULT_HANDLE, 32'h0000_7FFF, "RESULT_HANDLE");
    read_only_check(REG_CMD_FORWARDED,     '1,            "FORWARDED_LOW");
    read_only_check(REG_CMD_FORWARDED + 4, 32'h0000_000F, "FORWARDED_HIGH");
    read_only_check(REG_CMD_DROPPED,       '1,            "DROPPED");
    read_only_check(REG_CMD_REASON,        32'h0000_000F, "DROP_REASON");
    read_only_check(port_reg(4, N3_IDSEQ), '1,      "N3 port 0 IDSEQ");
    read_only_check(port_reg(0, PORT_RX_STATUS), 32'h1, "N6 port 0 RX_STATUS");

    // Writable global fields
    field_write_check(REG_SCRATCH,     '1,            "SCRATCH");
    field_write_check(REG_DRAIN_BOUND, 32'h0000_FFFF, "DRAIN_BOUND");
    field_write_check(REG_AGE_LIMIT,   32'h0000_FFFF, "AGE_LIMIT");
    reg_write(REG_DRAIN_BOUND, 150);
    reg_write(REG_AGE_LIMIT, 100);
    reg_write(REG_IRQ_ENABLE, 32'h000F_FF03);
    field_expect(REG_IRQ_ENABLE, 32'h000F_FF03, 32'h000F_FF03, "IRQ_ENABLE");
    if (irq_n !== 1'b1) fail("interrupt asserted with every source enabled and none set");
    reg_write(REG_IRQ_ENABLE, 0);

    // Reset request of no domain
    reg_write(REG_RESET, 0);
    field_expect(REG_RESET, 32'h0000_FF07, 0, "RESET_REQUEST after a write of 0");
    reg_write(REG_SCRATCH, 32'h600D_CAFE);
    reg_expect(REG_SCRATCH, 32'h600D_CAFE, "SCRATCH after a reset request of no domain");

    // PHY resets follow the register
    begin
      logic [7:0] holds[3] = '{8'h0F, 8'hF0, 8'hA5};
      foreach (holds[i]) begin
        reg_write(REG_PHY_RESET, 32'(holds[i]));
        field_expect(REG_PHY_RESET, 32'h0000_00FF, 32'(holds[i]), "PHY_RESET");
        #200;
        if (n6_phy_rst_n !== ~holds[i][3:0] || n3_phy_rst_n !== ~holds[i][7:4])
          fail($sformatf("PHY_RESET %02h gives N6 resets %b, N3 resets %b", holds[i],
                         n6_phy_rst_n, n3_phy_rst_n));
      end
      reg_write(REG_PHY_RESET, 0);
      #200;
      if (n6_phy_rst_n !== 4'b1111 || n3_phy_rst_n !== 4'b1111) fail("PHY resets held after PHY_RESET 0");
    end

    // LED overrides, then the status LEDs again
    begin
      logic [7:0] settings[4] = '{8'hF0, 8'hFF, 8'hAA, 8'h50};
      logic [3:0] shown[4]    = '{4'b0000, 4'b1111, 4'b1011, 4'b0000};
      foreach (settings[i]) begin
        reg_write(REG_LED, 32'(settings[i]));
        field_expect(REG_LED, 32'h0000_00FF, 32'(settings[i]), "LED");
        #200;
        if (led !== shown[i]) fail($sformatf("LED %02h shows %b, expected %b", settings[i], led, shown[i]));
      end
      reg_write(REG_LED, 0);
      #200;
      if (led !== 4'b0001) fail($sformatf("LEDs %b after the overrides are removed", led));
    end

    // Stream command parameters
    field_write_check(REG_CMD_KEY_LO, '1,            "KEY_LOW");
    field_write_check(REG_CMD_KEY_HI, 32'h7FFF_FFFF, "KEY_HIGH");
    field_write_check(REG_CMD_FIELDS, 32'h1FFF_BFFF, "FIELDS");
    field_write_check(REG_CMD_HANDLE, 32'h0000_7FFF, "HANDLE");

    // Writable port fields
    for (int lane = 0; lane < 4; lane++) port_write_checks(lane);

    // Transaction with another command
    reg_write(REG_SCRATCH, 32'h1357_9BDF);
    qspi_other_command(8'h9F, REG_SCRATCH, 32'hDEAD_BEEF);
    reg_expect(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after a transaction with command 9F");

    table_access_checks();
  endtask

  // Drives the host pins directly, as the host model knows only read and write
  task automatic qspi_other_command(logic [7:0] command, logic [23:0] address, logic [31:0] data);
    logic [63:0] nibbles = {command, address, data};
    realtime     half    = 500.0 / QSPI_SCLK_MHZ;
    wait (host.completed == host.issued);
    #(QSPI_CS_HIGH_NS);
    host.cs_n         = 0;
    host.drive_enable = 1;
    for (int n = 15; n >= 0; n--) begin
      host.drive = nibbles[4*n +: 4];
      #(half);
      host.sclk = 1;
      #(half);
      host.sclk = 0;
    end
    #(QSPI_CS_HOLD_NS);
    host.cs_n         = 1;
    host.drive_enable = 0;
    host.last_cs_rise = $realtime;
  endtask

  // ==========================================================================
  // Table entries through their shadows
  // ==========================================================================
  task automatic entry_expect(logic [23:0] base, logic [31:0] expected[$], string what);
    logic [31:0] words[$];
    host.read_burst(base, expected.size(), words);
    checks += expected.size();
    foreach (expected[i])
      if (words[i] !== expected[i])
        fail($sformatf("%s word %0d at %06h reads %08h, expected %08h", what, i, base + 24'(4 * i),
                       words[i], expected[i]));
  endtask

  // Staged words in one burst, then the commit
  task automatic entry_write(logic [23:0] base, logic [31:0] words[$]);
    logic [31:0] staged[$];
    staged = words;
    void'(staged.pop_front());
    if (staged.size() > 0) host.write_burst(base + 4, staged);
    reg_write(base, words[0]);
  endtask

  function automatic void entry_mask(ref logic [31:0] words[$], input logic [31:0] masks[$]);
    foreach (words[i]) words[i] &= masks[i];
  endfunction

  // All ones, staging, unstaged words and the shared shadow
  task automatic table_shadow_check(string name, logic [23:0] base, logic [23:0] stride,
                                    int last, logic [31:0] masks[$], logic [31:0] fill[$]);
    logic [31:0] ones[$], first[$], second[$], expected[$];
    logic [23:0] low  = base + stride;
    logic [23:0] high = base + stride * 24'(last);
    logic [23:0] next = base + stride * 2;

    foreach (masks[i]) ones.push_back(32'hFFFF_FFFF);
    entry_write(high, ones);
    expected = ones;
    entry_mask(expected, masks);
    entry_expect(high, expected, {name, " of all ones"});

    foreach (fill[i]) first.push_back(fill[i] & masks[i]);
    foreach (fill[i]) second.push_back((fill[i] ^ 32'h3C3C_3C3C) & masks[i]);
    entry_write(low, first);
    entry_write(next, first);
    entry_expect(low, first, {name, " as written"});

    // Staged, then committed
    begin
      logic [31:0] stage[$];
      for (int i = 1; i < 3 && i < masks.size(); i++) stage.push_back(second[i]);
      host.write_burst(low + 4, stage);
      entry_expect(low, first, {name, " with words staged"});
      reg_write(low, second[0]);
      expected = first;
      for (int i = 0; i < 3 && i < masks.size(); i++) expected[i] = second[i];
      entry_expect(low, expected, {name, " after the commit"});
    end

    // Staged for one entry, committed by another
    reg_write(low + 4, second[1] ^ (32'h0000_0001 & masks[1]));
    reg_write(next, first[0]);
    expected = first;
    expected[1] = second[1] ^ (32'h0000_0001 & masks[1]);
    entry_expect(next, expected, {name, " committed with another entry's staged word"});
    expected = first;
    for (int i = 0; i < 3 && i < masks.size(); i++) expected[i] = second[i];
    entry_expect(low, expected, {name, " whose staged word went to another entry"});

    // A commit alone keeps the other words
    reg_write(high, 32'h0000_0000);
    expected = ones;
    expected[0] = 32'h0000_0000;
    entry_mask(expected, masks);
    entry_expect(high, expected, {name, " after a commit of word 0 alone"});
  endtask

  task automatic table_access_checks();
    logic [31:0] masks[$], fill[$];

    masks = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_0000};
    fill  = '{32'h0A0B_0C0D, 32'h1234_5678, 32'h9ABC_DEF0, 32'h0};
    table_shadow_check("peer", PEER_BASE, PEER_STRIDE, 255, masks, fill);

    masks = '{32'hC00F_FFFF, 32'hFFFF_FFFF, 32'h00FF_1FFF, 32'h013F_033F, 32'h013F_033F,
              32'h013F_033F, 32'h013F_033F, 32'h0000_0000};
    fill  = '{32'h8001_2345, 32'h7654_3210, 32'h0012_0345, 32'h0115_0205, 32'h0026_0106,
              32'h0137_0307, 32'h0008_0008, 32'h0};
    table_shadow_check("session", SESSION_BASE, SESSION_STRIDE, 4095, masks, fill);

    masks = '{32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_FFFF, 32'h0000_FFFF};
    fill  = '{32'h0001_2345, 32'h0006_789A, 32'h0000_BCDE, 32'h0000_F012};
    table_shadow_check("profile", PROFILE_BASE, PROFILE_STRIDE, 255, masks, fill);

    meter_access_check();
  endtask

  // Meter state changes with every refresh, so its checks use a profile with
  // zero rates and full buckets, under which a refresh keeps tc and tp.
  task automatic meter_access_check();
    localparam int PROFILE = 77;
    logic [31:0] words[$];
    int          tc, tp, last, profile;

    set_profile(PROFILE, 0, 0, 65535, 65535);
    for (int k = 0; k < 2; k++) begin
      int          meter = k ? 8191 : 0;
      logic [23:0] base  = METER_BASE + METER_STRIDE * 24'(meter);

      words = '{32'hFFFF_FF00 | PROFILE, 32'hFFA5_A5A5, 32'hFF5A_5A5A};
      entry_write(base, words);
      host.read_burst(base, 4, words);
      tb_model_meter_state(meter, tc, tp, last, profile);
      if (words[0] !== 32'(PROFILE) || words[1] !== 32'h00A5_A5A5 || words[2] !== 32'h005A_5A5A)
        fail($sformatf("meter %0d reads %08h %08h %08h", meter, words[0], words[1], words[2]));
      if (words[3] !== 32'(last))
        fail($sformatf("meter %0d last reads %08h, committed at tick %0d", meter, words[3], last));

      // tc staged alone, last written
      reg_write(base + 12, 32'h0000_FFFF);
      reg_write(base + 4, 32'h0012_3456);
      host.read_burst(base, 4, words);
      if (words[1] !== 32'h00A5_A5A5) fail($sformatf("meter %0d shows a staged tc before its commit", meter));
      reg_write(base, PROFILE);
      host.read_burst(base, 4, words);
      tb_model_meter_state(meter, tc, tp, last, profile);
      if (words[1] !== 32'h0012_3456 || words[2] !== 32'h005A_5A5A || words[3] !== 32'(last))
        fail($sformatf("meter %0d after a tc commit reads %08h %08h %08h, model last %0d", meter,
                       words[1], words[2], words[3], last));
    end
  endtask

  // ==========================================================================
  // uplink_registers
  // ==========================================================================
  task automatic test_uplink_registers();
    setup_card(16);
    setup_uplink(4);
    spread_drift(2);
    uplink_load_sweep();
    core_reset_counters();
  endtask

  // HEADER drops on lane 2 and forwarded G-PDUs on lane 3 at the same rate.
  // The inner frames of 46 bytes leave N6 padded to 64.
  task automatic uplink_load_sweep();
    localparam int GAP = 12;
    realtime     period = 8.0 * (58 + 46 + 4 + 8 + GAP);
    logic [23:0] addresses[$];
    int          units[$];
    bit          done = 0;

    phy_ppm(6, 0.0);
    phy_ppm(7, 0.0);
    addresses = '{port_reg(6, N3_DROPS + 4 * DROP_HEADER), port_reg(3, PORT_TX_FRAMES),
                  port_reg(3, PORT_TX_BYTES)};
    units     = '{1, 1, 64};
    fork
      while (!done) begin
        while (phy_backlog(7) > 2) #200;
        ul_expect(spoiled(ul_gpdu(2, 2, 1, 46, GAP), 5, 8'h55, 1, 0), DROP_HEADER);
        ul_send(ul_gpdu(3, 3, 1, 46, GAP));
      end
      begin
        #2000;
        counter_load_sweep(addresses, units, $realtime, period, 3);
        done = 1;
      end
    join
    sb_drain(40);
  endtask

  // Every counter of both blocks is made nonzero and the configuration of
  // both is moved off its reset values. A clk_core reset then clears the
  // counters and keeps the configuration, and a card reset restores it.
  function automatic logic [31:0] moved_config(int port, logic [23:0] offset);
    return 32'(300 + 16 * port + offset[7:2]);
  endfunction

  task automatic core_reset_counters();
    logic [23:0] config_offsets[$] = '{N6_C0_LIMIT, N6_GREEN, N6_YELLOW, N6_GREEN + 8, N6_YELLOW + 8,
                                       N6_GREEN + 16, N6_YELLOW + 16, N6_GREEN + 24, N6_YELLOW + 24};
    logic [31:0] values[$];

    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 4; i++) sb_send_stream(lane, streams[lane + 4 * i], 100 + 30 * i, 40);
    for (int lane = 0; lane < 4; lane++) ul_send(ul_gpdu(lane, lane, lane, 200, 40));
    sb_drain(40);

    for (int port = 0; port < 8; port++) begin
      foreach (config_offsets[i])
        reg_write(port_reg(port, config_offsets[i]), moved_config(port, config_offsets[i]));
      for (int word = 0; word < COUNTER_WORDS; word++)
        reg_write(port_reg(port, PORT_TX_FRAMES + 24'(4 * word)), 32'h0101_0101 * 32'(word + 1));
    end
    reg_write(port_reg(0, N6_PCP_CLASS), 32'h0000_1234);

    reg_write(REG_RESET, 32'(1) << RESET_CORE);
    wait_domain_reset(0);
    #2000;

    for (int port = 0; port < 8; port++) begin
      string name = $sformatf("port %0d ", port);
      host.read_burst(port_reg(port, PORT_TX_FRAMES), COUNTER_WORDS, values);
      foreach (values[word])
        if (values[word] != 0)
          fail($sformatf("%scounter %02h reads %08h after a clk_core reset", name,
                         PORT_TX_FRAMES + 24'(4 * word), values[word]));
      host.read_burst(port_reg(port, PORT_RX_FRAMES), 6, values);
      foreach (values[word])
        if (values[word] != 0)
          fail($sformatf("%sreceive counter %02h reads %08h after a clk_core reset", name,
                         PORT_RX_FRAMES + 24'(4 * word), values[word]));
      if (port >= 4) field_expect(port_reg(port, N3_IDSEQ), '1, 0, {name, "IDSEQ after a clk_core reset"});
      foreach (config_offsets[i])
        field_expect(port_reg(port, config_offsets[i]), '1, moved_config(port, config_offsets[i]),
                     {name, $sformatf("register %02h after a clk_core reset", config_offsets[i])});
    end
    field_expect(port_reg(0, N6_PCP_CLASS), '1, 32'h0000_1234, "N6 port 0 PCP_CLASS after a clk_core reset");
    field_expect(port_reg(4, N3_MAC_LO), '1, N3_MAC_BASE[31:0], "N3 port 0 MAC_LO after a clk_core reset");
    field_expect(port_reg(7, N3_IPV4), '1, N3_IPV4_BASE + 3, "N3 port 3 IPV4 after a clk_core reset");

    card_reset();
    for (int lane = 0; lane < 4; lane++) port_reset_values(lane);
  endtask

  // ==========================================================================
  // stream_commands
  // ==========================================================================
  task automatic read_command_status(output logic [31:0] status);
    reg_read(REG_CMD_STATUS, status);
  endtask

  task automatic expect_result(logic [3:0] opcode, logic [62:0] key, logic [3:0] expected,
                               string what, input int timeout_us = 1000);
    logic [3:0] result;
    stream_command(opcode, key, 0, 0, result, timeout_us);
    if (result != expected) fail($sformatf("%s: status %0d, expected %0d", what, result, expected));
  endtask

  // A key on a given slot of one way, whose slot in the other way is free and
  // not yet used
  int path_counter = 0;
  bit path_slots [logic [16:0]];

  function automatic bit key_on_slot(int way, logic [15:0] slot, output logic [62:0] key,
                                     output logic [15:0] other);
    for (int tries = 0; tries < 4000000; tries++) begin
      logic [63:0] mixed;
      key   = {48'h02C0_0000_0000 | 48'(path_counter), 12'd300, 3'd5};
      path_counter++;
      mixed = hash_mix(key);
      if (hash_index(way, mixed) != slot) continue;
      other = hash_index(1 - way, mixed);
      if (path_slots.exists({1'(1 - way), other}) || tb_model_occupant(longint'(key), 1 - way) >= 0)
        continue;
      path_slots[{1'(1 - way), other}] = 1;
      return 1;
    end
    return 0;
  endfunction

  // A path of keys from the slot given in one way, each key sharing one slot
  // with the key before it. Installed from the far end, every key keeps the
  // slot nearer the start, so the free slot ends up at the far end.
  task automatic build_path(int way, logic [15:0] start, int length, output int first_index);
    logic [15:0] slot = start;
    int          side = way;
    first_index = streams.size();
    for (int i = 0; i < length; i++) begin
      logic [62:0] key;
      logic [15:0] other;
      stream_t     stream;
      if (!key_on_slot(side, slot, key, other)) begin
        fail("no key found for a path of the stream table");
        return;
      end
      stream      = make_stream(streams.size(), 16, 16);
      stream.da   = key[62:15];
      stream.vid  = key[14:3];
      stream.pcp  = key[2:0];
      stream.key  = key;
      stream.handle = 300 + streams.size();
      streams.push_back(stream);
      slot = other;
      side = 1 - side;
    end
    for (int i = length - 1; i >= 0; i--) install_stream(first_index + i);
  endtask

  task automatic test_stream_commands();
    logic [31:0] status, value, words[$];
    logic [3:0]  result;
    realtime     start;
    stream_t     target;
    int          path_a, path_b, refused;
    stream_t     absent = unknown_stream(3);
    logic [62:0] unknown = absent.key;

    if (!hash_self_check()) begin
      fail("testbench hash does not give the vectors of the specification");
      return;
    end
    setup_card(16);
    spread_drift(5);
    reg_write(REG_AGE_LIMIT, 16);
    reg_write(REG_DRAIN_BOUND, 30);

    // Outcomes of commands on keys present and absent
    stream_command(OP_INSERT, streams[0].key, stream_fields(streams[0]), 77, result);
    if (result != STATUS_EXISTS) fail($sformatf("INSERT of an installed key gives status %0d", result));
    expect_result(OP_READ, unknown, STATUS_NOT_FOUND, "READ of an absent key");
    expect_result(OP_DELETE, unknown, STATUS_NOT_FOUND, "DELETE of an absent key");
    expect_result(OP_BLOCK, unknown, STATUS_NOT_FOUND, "BLOCK of an absent key");
    expect_result(OP_UNBLOCK, unknown, STATUS_NOT_FOUND, "UNBLOCK of an absent key");
    expect_result(OP_MODIFY, unknown, STATUS_NOT_FOUND, "MODIFY of an absent key");
    begin
      logic [3:0] bad[3] = '{4'd0, 4'd9, 4'd15};
      foreach (bad[i]) begin
        stream_command(bad[i], streams[1].key, 0, 0, result);
        read_command_status(status);
        if (result != STATUS_BAD_OPCODE || status[7:4] != bad[i])
          fail($sformatf("opcode %0d gives status %08h", bad[i], status));
      end
    end

    // Ways of a key, against the model
    begin
      bit          found;
      logic [31:0] fields;
      int          handle;
      read_stream(2, found, fields, handle);
      read_command_status(status);
      if (status[24] != (tb_model_occupant(longint'(streams[2].key), 0) == longint'(streams[2].key)) ||
          status[25] != (tb_model_occupant(longint'(streams[2].key), 1) == longint'(streams[2].key)))
        fail($sformatf("READ of stream 2 gives ways %02b", status[25:24]));
      if (fields != stream_fields(streams[2]) || handle != streams[2].handle)
        fail($sformatf("READ of stream 2 gives fields %08h handle %0d", fields, handle));
    end

    // Traffic before the changes
    for (int i = 0; i < 8; i++)
      for (int lane = 0; lane < 4; lane++) sb_send_stream(lane, streams[1 + lane + 4 * (i % 2)], 64 + 40 * i, 72);
    sb_drain(40);

    // MODIFY, with its new handle cleared first as INSERT would clear it
    target         = streams[1];
    target.session = 5;
    target.qf      = 2;
    target.meter   = 7;
    target.handle  = 100;
    stream_command(OP_COUNTER_CLEAR, 0, 0, 100, result);
    if (result != STATUS_OK) fail($sformatf("COUNTER_CLEAR gives status %0d", result));
    start = $realtime;
    stream_command(OP_MODIFY, target.key, stream_fields(target), target.handle, result);
    if (result != STATUS_OK) fail($sformatf("MODIFY of stream 1 gives status %0d", result));
    if ($realtime - start < 30000.0)
      fail($sformatf("MODIFY done %0.1f us after it was given, DRAIN_BOUND is 30 us", ($realtime - start) / 1000.0));
    void'(tb_model_delete(longint'(target.key)));
    void'(tb_model_insert(longint'(target.key), target.session, target.qf, target.meter, 0, target.handle));
    streams[1] = target;
    begin
      bit          found;
      logic [31:0] fields;
      int          handle;
      read_stream(1, found, fields, handle);
      if (!found || fields != stream_fields(target) || handle != 100)
        fail($sformatf("stream 1 after MODIFY: found %0d fields %08h handle %0d", found, fields, handle));
    end

    // BLOCK, frames, UNBLOCK, frames
    block_stream(2, 1, 200);
    for (int i = 0; i < 6; i++) sb_send_stream(i % 4, streams[2], 64, 72);
    wait_sent();
    #10000;
    block_stream(2, 0, 200);
    for (int i = 0; i < 6; i++) sb_send_stream(i % 4, streams[2], 100, 72);
    for (int i = 0; i < 6; i++) sb_send_stream(i % 4, streams[1], 100, 72);
    wait_sent();
    #10000;

    // DELETE, then its frames miss
    start = $realtime;
    delete_stream(3, 200);
    if ($realtime - start < 30000.0)
      fail($sformatf("DELETE done %0.1f us after it was given", ($realtime - start) / 1000.0));
    for (int i = 0; i < 4; i++) sb_send_stream(i, streams[3], 64, 72);

    // Command written while busy
    words = '{streams[4].key[31:0], {1'b0, streams[4].key[62:32]}, 32'd0, 32'd0, 32'(OP_DELETE)};
    host.write_burst(REG_CMD_KEY_LO, words);
    words = '{unknown[31:0], {1'b0, unknown[62:32]}, 32'h0000_0001, 32'd7, 32'(OP_INSERT)};
    host.write_burst(REG_CMD_KEY_LO, words);
    read_command_status(status);
    if (!status[CMD_BUSY]) fail("DELETE already done when the second command was written");
    do begin
      #2000;
      read_command_status(status);
    end while (status[CMD_BUSY]);
    if (status[3:0] != STATUS_OK || status[7:4] != OP_DELETE)
      fail($sformatf("status %08h after a command written over a DELETE", status));
    reg_read(REG_CMD_KEY_LO, value);
    if (value != streams[4].key[31:0]) fail($sformatf("KEY_LOW %08h was written while busy", value));
    void'(tb_model_delete(longint'(streams[4].key)));
    streams[4].installed = 0;
    expect_result(OP_READ, unknown, STATUS_NOT_FOUND, "READ of the key whose INSERT was ignored");
    expect_result(OP_READ, streams[4].key, STATUS_NOT_FOUND, "READ after the DELETE");

    // Refusal past CHAIN_MAX on both chains
    target = make_stream(900, 16, 16);
    target.handle = 299;
    for (int i = 0; i < 1000; i++) begin
      target.da  = 48'h02C1_0000_0000 | 48'(i);
      target.key = stream_key(target.da, target.vid, target.pcp);
      if (tb_model_occupant(longint'(target.key), 0) < 0 && tb_model_occupant(longint'(target.key), 1) < 0)
        break;
    end
    path_slots[{1'b0, hash_slot(0, target.key)}] = 1;
    path_slots[{1'b1, hash_slot(1, target.key)}] = 1;
    build_path(0, hash_slot(0, target.key), 19, path_a);
    build_path(1, hash_slot(1, target.key), 20, path_b);
    streams.push_back(target);
    refused = streams.size() - 1;
    install_stream(refused);
    read_command_status(status);
    if (status[3:0] != STATUS_REFUSED) fail($sformatf("insert past CHAIN_MAX gives status %08h", status));
    field_expect(REG_CMD_REFUSED, '1, 1, "REFUSED_COUNT after a refusal");
    field_expect(REG_CMD_IRQ, 1, 1, "REFUSED_IRQ after a refusal");
    field_expect(REG_IRQ_STATUS, 1, 1, "IRQ_STATUS bit 0 after a refusal");
    reg_write(REG_IRQ_ENABLE, 1);
    #100;
    if (irq_n !== 1'b0) fail("interrupt not asserted for an enabled refusal");
    reg_write(REG_IRQ_STATUS, 1);
    field_expect(REG_IRQ_STATUS, 1, 1, "IRQ_STATUS bit 0 cleared while REFUSED_IRQ is set");
    reg_write(REG_CMD_IRQ, 1);
    field_expect(REG_CMD_IRQ, 1, 0, "REFUSED_IRQ after its clear");
    reg_write(REG_IRQ_STATUS, 1);
    field_expect(REG_IRQ_STATUS, 1, 0, "IRQ_STATUS bit 0 after both clears");
    #100;
    if (irq_n !== 1'b1) fail("interrupt still asserted after the refusal was cleared");
    reg_write(REG_IRQ_ENABLE, 0);

    // A delete in the second path shortens its chain to 14 moves, so the key
    // now goes in, with frames of the moved streams arriving meanwhile
    delete_stream(path_b + 14, 200);
    fork
      for (int i = 0; i < 40; i++) sb_send_stream(i % 4, streams[path_b + (i % 14)], 64, 20);
      begin
        #3000;
        install_stream(refused);
        read_command_status(status);
        note($sformatf("insert after the delete made %0d moves", status[20:16]));
        if (status[3:0] != STATUS_OK || status[20:16] < 14)
          fail($sformatf("insert along a 14-move chain gives status %08h", status));
      end
    join
    for (int i = 0; i < 8; i++) sb_send_stream(i % 4, streams[refused], 64, 72);
    for (int i = 0; i < 8; i++) sb_send_stream(i % 4, streams[path_a + i], 64, 72);

    finish_traffic(QUIET_US, 16);
    sb_check_stream_counters(path_a, streams.size() - path_a);

    // Counter words of a handle, then its clear
    begin
      longint forwarded, model_forwarded;
      int     dropped, reason, model_dropped, model_reason;
      stream_counters(streams[2].handle, forwarded, dropped, reason);
      tb_model_stream_counter(streams[2].handle, model_forwarded, model_dropped, model_reason);
      if (forwarded != model_forwarded || dropped != model_dropped || dropped == 0 || reason != DROP_BLOCKED)
        fail($sformatf("stream 2 counters %0d forwarded, %0d dropped, reason %0d", forwarded, dropped,
                       reason));
      stream_command(OP_COUNTER_CLEAR, 0, 0, streams[2].handle, result);
      if (result != STATUS_OK) fail($sformatf("COUNTER_CLEAR gives status %0d", result));
      stream_counters(streams[2].handle, forwarded, dropped, reason);
      if (forwarded != 0 || dropped != 0 || reason != 0)
        fail($sformatf("stream 2 counters %0d, %0d, reason %0d after COUNTER_CLEAR", forwarded,
                       dropped, reason));
    end

    counter_clear_under_traffic(5);
    sb_summary();
  endtask

  // A clear of a handle whose frames arrive back to back on every lane. Which
  // frames fall before the clear is free, so the count after it is bounded by
  // the frames whose verdicts came surely after the clear and surely before
  // its command. The model knows no clear, so this runs last.
  task automatic counter_clear_under_traffic(int index);
    localparam realtime MARGIN_NS = 5000.0;
    realtime     issued, done;
    logic [3:0]  result;
    longint      forwarded;
    int          dropped, reason, low = 0, high = 0;

    sb_allow_shed = 1;
    fork
      for (int i = 0; i < 120; i++)
        for (int lane = 0; lane < 4; lane++) sb_send_stream(lane, streams[index], 64, 12);
      begin
        #30000;
        issued = $realtime;
        stream_command(OP_COUNTER_CLEAR, 0, 0, streams[index].handle, result);
        done = $realtime;
        if (result != STATUS_OK) fail($sformatf("COUNTER_CLEAR under traffic gives status %0d", result));
      end
    join
    sb_drain(QUIET_US);

    foreach (sb_frames[serial]) begin
      tb_frame frame = sb_frames[serial];
      if (frame.handle != streams[index].handle || frame.t_last == 0) continue;
      if (frame.t_last > done + MARGIN_NS) low++;
      if (frame.t_last > issued - MARGIN_NS) high++;
    end
    stream_counters(streams[index].handle, forwarded, dropped, reason);
    note($sformatf("handle %0d counts %0d forwarded and %0d dropped after a clear under traffic, %0d to %0d expected",
                   streams[index].handle, forwarded, dropped, low, high));
    if (forwarded + dropped < low || forwarded + dropped > high)
      fail($sformatf("handle %0d counts %0d frames after a clear under traffic, %0d to %0d expected",
                     streams[index].handle, forwarded + dropped, low, high));
  endtask

  // ==========================================================================
  // errored_frames
  // ==========================================================================
  // The frames sent on N3 are not G-PDUs. The uplink drops the one with a bad
  // FCS as RX_ERROR, the runt as LENGTH and the tagged frames as HEADER.
  localparam int ERRORS_SENT = 7;
  localparam int RUNTS_SENT  = 3;

  task automatic send_errored(int lane, stream_t stream);
    tb_frame frame;

    frame = sb_frame(lane, stream, 64, 20);
    frame.bad_fcs = 1;
    sb_send(frame);
    frame = sb_frame(lane, stream, 700, 20);
    frame.rx_er_at = 0;
    sb_send(frame);
    frame = sb_frame(lane, stream, 200, 20);
    frame.rx_er_at = 199;
    sb_send(frame);
    begin
      int giants[3] = '{1601, 1700, 2100};
      foreach (giants[i]) sb_send(sb_frame(lane, stream, giants[i], 20));
    end

    begin
      int runts[3] = '{8, 20, 59};
      foreach (runts[i]) sb_send(sb_frame(lane, stream, runts[i], 20));
    end
    frame = sb_frame(lane, stream, 40, 20);
    frame.bad_fcs = 1;
    sb_send(frame);
  endtask

  task automatic test_errored_frames();
    logic [31:0] value;
    int          flows[4];

    setup_card(32);
    spread_drift(6);

    // Session 13 invalid, 14 blocked, flow 3 of session 15 invalid
    set_session(13, 0, 0, 20'd92, 32'h1000_000D, 1, 13, 2'd1);
    set_session(14, 1, 1, 20'd99, 32'h1000_000E, 2, 14, 2'd2);
    begin
      logic [31:0] words[$];
      logic [23:0] base = SESSION_BASE + SESSION_STRIDE * 24'(15);
      session_words(15, 1, 0, 20'd106, 32'h1000_000F, 3, 15, 2'd3, words);
      words[6] = flow_word(1'b0, 6'(15 * 4 + 4), 2'd2, 6'd13);
      for (int k = 0; k < 4; k++)
        flows[k] = model_flow(k != 3, 6'(15 * 4 + k + 1), 2'(3 + k), 6'(10 + k));
      entry_write(base, words);
      tb_model_session(15, 1, 0, 106, 32'h1000_000F, 3, 15, flows[0], flows[1], flows[2], flows[3]);
    end
    block_stream(12, 1, 400);

    for (int lane = 0; lane < 4; lane++) begin
      tb_frame frame;

      // Accepted, with short and long preambles
      sb_send_stream(lane, streams[lane], 64, 20);
      frame = sb_frame(lane, streams[lane + 4], 300, 20);
      frame.preamble = 1;
      sb_send(frame);
      frame = sb_frame(lane, streams[lane + 8], 300, 20);
      frame.preamble = 15;
      sb_send(frame);

      // Refused by the receive MAC
      send_errored(lane, streams[lane]);

      // Refused by the lane
      begin
        int longs[3] = '{1523, 1560, 1600};
        foreach (longs[i]) sb_send_stream(lane, streams[lane], longs[i], 20);
      end
      frame = sb_frame(lane, streams[lane], 120, 20);
      for (int i = 0; i < 4; i++) frame.data.delete(12);
      sb_send(frame);
      frame = sb_frame(lane, streams[lane], 120, 20);
      frame.data[12] = 8'h88;
      frame.data[13] = 8'hA8;
      sb_send(frame);
      sb_send_stream(lane, unknown_stream(20 + lane), 80, 20);
      sb_send_stream(lane, streams[12], 80, 20);
      sb_send_stream(lane, streams[13], 80, 20);
      sb_send_stream(lane, streams[14], 80, 20);
      sb_send_stream(lane, streams[15], 80, 20);
      sb_send_stream(lane, streams[16 + lane], 1522, 20);
    end

    // N3 receive counters
    for (int lane = 0; lane < 4; lane++) begin
      tb_frame frame;
      for (int i = 0; i < 3; i++) phy_send(4 + lane, make_tagged(48'h02_00_00_00_03_00 | 48'(lane), SOURCE_MAC, 12'd5, 3'd0,
                                                            100 + 100 * i, 1000000 + 10 * lane + i, 4 + lane));
      frame = make_tagged(48'h02_00_00_00_03_00, SOURCE_MAC, 12'd5, 3'd0, 200, 1000100 + lane, 4 + lane);
      frame.bad_fcs = 1;
      phy_send(4 + lane, frame);
      phy_send(4 + lane, make_tagged(48'h02_00_00_00_03_00, SOURCE_MAC, 12'd5, 3'd0, 30, 1000200 + lane, 4 + lane));
    end

    finish_traffic(QUIET_US, 32);

    for (int lane = 0; lane < 4; lane++) begin
      field_expect(port_reg(lane, PORT_RX_ERRORS), '1, ERRORS_SENT, $sformatf("N6 port %0d RX_ERRORS", lane));
      field_expect(port_reg(lane, PORT_RX_RUNTS), '1, RUNTS_SENT, $sformatf("N6 port %0d RX_RUNTS", lane));
      field_expect(port_reg(4 + lane, PORT_RX_FRAMES), '1, 3, $sformatf("N3 port %0d RX_FRAMES", lane));
      field_expect(port_reg(4 + lane, PORT_RX_BYTES), '1, 600, $sformatf("N3 port %0d RX_BYTES", lane));
      field_expect(port_reg(4 + lane, PORT_RX_ERRORS), '1, 1, $sformatf("N3 port %0d RX_ERRORS", lane));
      field_expect(port_reg(4 + lane, PORT_RX_RUNTS), '1, 1, $sformatf("N3 port %0d RX_RUNTS", lane));
      field_expect(port_reg(4 + lane, PORT_RX_OVERFLOW), '1, 0, $sformatf("N3 port %0d RX_OVERFLOW", lane));
      field_expect(port_reg(4 + lane, PORT_CLOCK_LOSS), '1, 0, $sformatf("N3 port %0d CLOCK_LOSS", lane));
    end

    // Uplink drops of the N3 frames
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] drops[$];
      host.read_burst(port_reg(4 + lane, N3_DROPS + 4), N3_REASONS, drops);
      for (int r = 1; r <= N3_REASONS; r++) begin
        int expected = (r == DROP_RX_ERROR || r == DROP_LENGTH) ? 1 : (r == DROP_HEADER) ? 3 : 0;
        checks++;
        if (drops[r - 1] !== 32'(expected))
          fail($sformatf("N3 port %0d DROP[%0d] reads %0d, %0d frames sent for it", lane, r,
                         drops[r - 1], expected));
      end
    end
    if (led[1] !== 1'b1 || led[2] !== 1'b1) fail($sformatf("activity LEDs %b after traffic on both sides", led));

    // Clear of one receive counter
    reg_read(port_reg(1, PORT_RX_FRAMES), value);
    reg_write(port_reg(1, PORT_RX_ERRORS), 32'h1234_5678);
    field_expect(port_reg(1, PORT_RX_ERRORS), '1, 0, "N6 port 1 RX_ERRORS after a write");
    field_expect(port_reg(1, PORT_RX_FRAMES), '1, value, "N6 port 1 RX_FRAMES after a write to RX_ERRORS");
    for (int offset = 'hC0; offset <= 'hD4; offset += 4) begin
      reg_write(port_reg(6, 24'(offset)), 32'hFFFF_FFFF);
      field_expect(port_reg(6, 24'(offset)), '1, 0, $sformatf("N3 port 2 counter %02h after a write", offset));
    end
  endtask

  // ==========================================================================
  // port_counters
  // ==========================================================================
  // Traffic that N3 and N6 always carry, so every frame is forwarded, with an
  // ARP and an echo request on every lane. The transmit counters of lanes 1
  // and 3 start near the wrap.
  localparam logic [31:0] FRAMES_NEAR_WRAP = 32'hFFFF_FFFB;
  localparam logic [31:0] BYTES_NEAR_WRAP  = 32'hFFFF_F000;

  task automatic test_port_counters();
    int          inner[9] = '{14, 45, 46, 47, 60, 61, 200, 1000, 1518};
    logic [31:0] frames[8], bytes[8];
    int          wire_before[8], bytes_before[8];

    setup_card(16);
    setup_uplink(4);
    spread_drift(7);
    for (int port = 0; port < 8; port++) begin
      frames[port] = port % 2 ? FRAMES_NEAR_WRAP : 0;
      bytes[port]  = port % 2 ? BYTES_NEAR_WRAP : 0;
      reg_write(port_reg(port, PORT_TX_FRAMES), frames[port]);
      reg_write(port_reg(port, PORT_TX_BYTES), bytes[port]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(port_reg(lane, N6_DROPS + 4 * DROP_MISS), 32'hFFFF_FFFE);
      reg_write(port_reg(lane, N6_DROPS + 4 * DROP_BLOCKED), 32'd1000);
    end
    wire_before  = wire_frames;
    bytes_before = wire_bytes;
    block_stream(15, 1, 400);

    // Both directions, and the replies that N3 sends
    for (int i = 0; i < 10; i++)
      for (int lane = 0; lane < 4; lane++) begin
        int length = 64 + 97 * i + lane;
        sb_send_stream(lane, streams[(lane + 4 * i) % 15], length, 80);
        frames[4 + lane] += 1;
        bytes[4 + lane]  += 32'(length + 58);
        if (i < 9) begin
          ul_send(ul_gpdu(lane, (lane + i) % 4, i % 4, inner[i], 80));
          frames[lane] += 1;
          bytes[lane]  += 32'((inner[i] > 60 ? inner[i] : 60) + 4);
        end
      end
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 3; i++) sb_send_stream(lane, unknown_stream(40 + lane), 64, 80);
      sb_send_stream(lane, streams[15], 64, 80);
      ul_send(ul_arp(lane, lane[0]));
      ul_send(ul_echo(lane, lane[1]));
      frames[4 + lane] += 2;
      bytes[4 + lane]  += 2 * 64;
    end
    sb_drain(40);

    for (int lane = 0; lane < 4; lane++) begin
      string n6 = $sformatf("N6 port %0d ", lane);
      string n3 = $sformatf("N3 port %0d ", lane);
      if (sb_forwarded[lane] != 10 || ul_forwarded[lane] != 9 || ul_replies[lane] != 2)
        fail($sformatf("lane %0d sent %0d downlink frames, %0d uplink frames and %0d replies, 10, 9 and 2 expected",
                       lane, sb_forwarded[lane], ul_forwarded[lane], ul_replies[lane]));
      field_expect(port_reg(4 + lane, N3_IDSEQ), '1, {sb_sequence[lane], sb_ident[lane]}, {n3, "IDSEQ"});
      field_expect(port_reg(lane, N6_DROPS + 4 * DROP_MISS), '1, 1, {n6, "DROP[4] loaded with 0xFFFFFFFE, then 3 misses"});
      field_expect(port_reg(lane, N6_DROPS + 4 * DROP_BLOCKED), '1, 1001, {n6, "DROP[5] loaded with 1000, then 1 blocked"});
    end

    // Transmit counters against what the wires carried
    for (int port = 0; port < 8; port++) begin
      string name = $sformatf("%s port %0d ", port < 4 ? "N6" : "N3", port % 4);
      if (32'(wire_frames[port] - wire_before[port]) != frames[port] - (port % 2 ? FRAMES_NEAR_WRAP : 0) ||
          32'(wire_bytes[port] - bytes_before[port]) != bytes[port] - (port % 2 ? BYTES_NEAR_WRAP : 0))
        fail($sformatf("%scarried %0d frames of %0d bytes, %0d and %0d sent", name,
                       wire_frames[port] - wire_before[port], wire_bytes[port] - bytes_before[port],
                       frames[port] - (port % 2 ? FRAMES_NEAR_WRAP : 0),
                       bytes[port] - (port % 2 ? BYTES_NEAR_WRAP : 0)));
      field_expect(port_reg(port, PORT_TX_FRAMES), '1, frames[port], {name, "TX_FRAMES"});
      field_expect(port_reg(port, PORT_TX_BYTES),  '1, bytes[port],  {name, "TX_BYTES"});
    end
    sb_check_stream_counters(0, 16);

    downlink_load_sweep();
    sb_summary();
    ul_summary();
  endtask

  // Loads of counters while they count. Every write is read back at once and
  // must show the value written plus the increments made since, so a write
  // lost to an increment of its cycle is seen. Each round starts a step
  // later in the period of the traffic, and the steps are shorter than a
  // clk_core cycle, so some writes meet an increment in their cycle.
  localparam realtime SWEEP_STEP_NS = 10.5;

  task automatic counter_load_sweep(logic [23:0] addresses[$], int units[$], realtime origin,
                                    realtime period, int most);
    int rounds = int'($ceil(period / SWEEP_STEP_NS));
    for (int k = 0; k < rounds; k++) begin
      realtime next = origin + period * $ceil(($realtime - origin) / period) + k * SWEEP_STEP_NS;
      #(next - $realtime);
      foreach (addresses[i]) begin
        logic [31:0] loaded = 32'h4000_0000 + 32'(k) * 32'h0001_0000 + 32'(i) * 32'h0100_0000;
        logic [31:0] value;
        reg_write(addresses[i], loaded);
        reg_read(addresses[i], value);
        if (value < loaded || value - loaded > 32'(units[i] * most) ||
            (value - loaded) % 32'(units[i]) != 0)
          fail($sformatf("counter %06h reads %08h after a load of %08h under traffic, round %0d",
                         addresses[i], value, loaded, k));
      end
    end
    note($sformatf("%0d loads of %0d counters stepped over %0.1f ns", rounds, addresses.size(),
                   period));
  endtask

  // MISS frames on lane 2 and forwarded frames on lane 3 at the same rate,
  // one that N3 carries
  task automatic downlink_load_sweep();
    localparam int GAP = 72;
    realtime     period = 8.0 * (64 + 8 + GAP);
    logic [23:0] addresses[$];
    int          units[$];
    bit          done = 0;

    phy_ppm(2, 0.0);
    phy_ppm(3, 0.0);
    addresses = '{port_reg(2, N6_DROPS + 4 * DROP_MISS), port_reg(7, PORT_TX_FRAMES),
                  port_reg(7, PORT_TX_BYTES)};
    units     = '{1, 1, 64 + 58};
    fork
      while (!done) begin
        while (phy_backlog(3) > 2) #200;
        sb_send_stream(2, unknown_stream(60), 64, GAP);
        sb_send_stream(3, streams[3], 64, GAP);
      end
      begin
        #2000;
        counter_load_sweep(addresses, units, $realtime, period, 3);
        done = 1;
      end
    join
    sb_drain(40);
  endtask

  // ==========================================================================
  // mdio
  // ==========================================================================
  task automatic test_mdio();
    logic [31:0] data;

    card_reset();
    reg_write(REG_IRQ_ENABLE, (32'd1 << IRQ_MDIO_N6) | (32'd1 << IRQ_MDIO_N3));

    for (int bus = 0; bus < 2; bus++) begin
      logic [23:0] command   = bus ? REG_MDIO_COMMAND1 : REG_MDIO_COMMAND0;
      int          irq_bit   = bus ? IRQ_MDIO_N3 : IRQ_MDIO_N6;
      int          phy       = 3 + 17 * bus;
      logic [15:0] written   = bus ? 16'h8001 : 16'h7FFE;
      string       name      = bus ? "N3" : "N6";

      // Write
      reg_write(command, mdio_command(0, phy, 9, written));
      field_expect(command, 32'h8000_0000, 32'h8000_0000, {name, " MDIO command busy"});
      if (irq_n !== 1'b1) fail({name, " MDIO interrupt before the transfer ended"});
      mdio_wait(bus, data);
      if (mdio_value(bus, phy, 9) !== written || !mdio_written[bus][phy][9])
        fail($sformatf("%s MDIO write of %04h reached the PHY as %04h", name, written,
                       mdio_value(bus, phy, 9)));
      field_expect(command, '1, mdio_command(0, phy, 9, written), {name, " MDIO command after the write"});
      field_expect(REG_IRQ_STATUS, 32'h0007_0000, 32'd1 << irq_bit, {name, " MDIO done"});
      #100;
      if (irq_n !== 1'b0) fail({name, " MDIO done does not assert the interrupt"});
      if (led[3] !== 1'b1) fail({name, " interrupt LED off with the interrupt asserted"});
      reg_write(REG_IRQ_STATUS, 32'd1 << irq_bit);
      field_expect(REG_IRQ_STATUS, '1, 0, {name, " MDIO done after its clear"});
      #100;
      if (irq_n !== 1'b1) fail({name, " interrupt still asserted after the clear"});

      // Read back, then a register never written
      reg_write(command, mdio_command(1, phy, 9, 16'hFFFF));
      mdio_wait(bus, data);
      if (data[15:0] !== written) fail($sformatf("%s MDIO read gives %04h, written %04h", name, data[15:0], written));
      reg_write(command, mdio_command(1, 31 - phy, 30, 16'h0000));
      mdio_wait(bus, data);
      if (data[15:0] !== mdio_default(bus, 31 - phy, 30))
        fail($sformatf("%s MDIO read gives %04h, PHY holds %04h", name, data[15:0],
                       mdio_default(bus, 31 - phy, 30)));
      reg_write(REG_IRQ_STATUS, 32'd1 << irq_bit);
    end

    // Both buses at once, and a command written while busy is ignored
    begin
      int frames_before[2] = '{mdio_frames[0], mdio_frames[1]};
      reg_write(REG_MDIO_COMMAND0, mdio_command(0, 1, 4, 16'h1234));
      reg_write(REG_MDIO_COMMAND1, mdio_command(0, 2, 4, 16'h5678));
      reg_write(REG_MDIO_COMMAND0, mdio_command(0, 1, 5, 16'hDEAD));
      mdio_wait(0, data);
      mdio_wait(1, data);
      field_expect(REG_MDIO_COMMAND0, '1, mdio_command(0, 1, 4, 16'h1234), "N6 MDIO command written while busy");
      if (mdio_frames[0] - frames_before[0] != 1 || mdio_frames[1] - frames_before[1] != 1)
        fail($sformatf("MDIO frames %0d and %0d for one command on each bus",
                       mdio_frames[0] - frames_before[0], mdio_frames[1] - frames_before[1]));
      if (mdio_registers[0][1][4] !== 16'h1234 || mdio_registers[1][2][4] !== 16'h5678 ||
          mdio_written[0][1][5])
        fail("MDIO writes on both buses at once went wrong");
      field_expect(REG_IRQ_STATUS, 32'h0003_0000, 32'h0003_0000, "MDIO done of both buses");
    end

    // Clause 22 allows no MDC period under 400 ns
    for (int bus = 0; bus < 2; bus++)
      if (mdio_shortest[bus] < 399.0)
        fail($sformatf("MDC period of bus %0d down to %0.1f ns", bus, mdio_shortest[bus]));
    note($sformatf("MDC periods from %0.1f and %0.1f ns, %0d and %0d frames", mdio_shortest[0],
                   mdio_shortest[1], mdio_frames[0], mdio_frames[1]));
  endtask

  // ==========================================================================
  // interrupts
  // ==========================================================================
  task automatic test_interrupts();
    logic [31:0] words[$];
    logic [31:0] value;

    card_reset();

    // A host at 250 MHz overruns the write FIFO, which only a timing
    // violation can do. The burst goes to peers no test uses.
    for (int i = 0; i < 64; i++) words.push_back(32'h0A00_0000 + 32'(i));
    host.sclk_mhz = 250.0;
    host.write_burst(PEER_BASE + PEER_STRIDE * 24'd200, words);
    host.sclk_mhz = QSPI_SCLK_MHZ;
    #2000;
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_WORD_LOST]) fail($sformatf("IRQ_STATUS %08h after an overrun of the write FIFO", value));
    if (irq_n !== 1'b1 || led[3] !== 1'b0) fail("interrupt asserted for a source not enabled");
    field_expect(REG_IRQ_PENDING, '1, 0, "IRQ_PENDING with nothing enabled");
    reg_expect(REG_ID, CARD_ID, "ID after the overrun");

    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_WORD_LOST);
    field_expect(REG_IRQ_PENDING, '1, 32'd1 << IRQ_WORD_LOST, "IRQ_PENDING with the lost word enabled");
    #100;
    if (irq_n !== 1'b0 || led[3] !== 1'b1) fail("interrupt not asserted for the enabled lost word");
    reg_write(REG_IRQ_STATUS, 0);
    field_expect(REG_IRQ_STATUS, 32'd1 << IRQ_WORD_LOST, 32'd1 << IRQ_WORD_LOST, "IRQ_STATUS after a write of 0");
    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_WORD_LOST);
    field_expect(REG_IRQ_STATUS, '1, 0, "IRQ_STATUS after the lost word is cleared");
    #100;
    if (irq_n !== 1'b1) fail("interrupt still asserted after the lost word is cleared");

    // Reads at 50 MHz are never late, in bursts or alone
    begin
      logic [31:0] words[$];
      host.read_burst(REG_ID, 8, words);
      reg_read(REG_SCRATCH, value);
      field_expect(REG_IRQ_STATUS, '1, 0, "IRQ_STATUS after reads at 50 MHz");
    end

    // A host at 400 MHz leaves the port 40 ns of dummy cycles, too few for
    // any fetch, so its first word goes out late
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_READ_LATE);
    host.sclk_mhz = 400.0;
    reg_read(REG_ID, value);
    host.sclk_mhz = QSPI_SCLK_MHZ;
    if (value !== 32'hFFFF_FFFF) fail($sformatf("ID reads %08h when its word is late", value));
    #2000;
    field_expect(REG_IRQ_STATUS, '1, 32'd1 << IRQ_READ_LATE, "IRQ_STATUS after a late read word");
    field_expect(REG_IRQ_PENDING, '1, 32'd1 << IRQ_READ_LATE, "IRQ_PENDING with the late word enabled");
    if (irq_n !== 1'b0) fail("interrupt not asserted for the enabled late read word");
    reg_expect(REG_ID, CARD_ID, "ID at 50 MHz after the late read");
    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_READ_LATE);
    field_expect(REG_IRQ_STATUS, '1, 0, "IRQ_STATUS after the late word is cleared");
    #100;
    if (irq_n !== 1'b1) fail("interrupt still asserted after the late word is cleared");
    reg_write(REG_IRQ_ENABLE, 0);

    // A lost N3 receive clock sets its bit again while it stays lost
    g_n3[1].phy.stop_clock();
    #4000;
    field_expect(REG_IRQ_STATUS, 32'h0000_FF00, 32'd1 << 13, "IRQ_STATUS with N3 port 1 clock lost");
    reg_write(REG_IRQ_STATUS, 32'd1 << 13);
    field_expect(REG_IRQ_STATUS, 32'h0000_FF00, 32'd1 << 13, "IRQ_STATUS cleared while the clock is lost");
    reg_write(REG_IRQ_ENABLE, 32'h0000_FF00);
    #100;
    if (irq_n !== 1'b0) fail("interrupt not asserted for the lost clock");
    g_n3[1].phy.start_clock();
    #110000;
    reg_write(REG_IRQ_STATUS, 32'd1 << 13);
    field_expect(REG_IRQ_STATUS, '1, 0, "IRQ_STATUS after the clock returned and the bit was cleared");
    #100;
    if (irq_n !== 1'b1) fail("interrupt still asserted after the clock returned");
    reg_write(REG_IRQ_ENABLE, 0);
  endtask

  // ==========================================================================
  // clock_monitors
  // ==========================================================================
  task automatic stop_port_clock(int port);
    case (port)
      0, 1, 2, 3: phy_stop(port);
      4: g_n3[0].phy.stop_clock();
      5: g_n3[1].phy.stop_clock();
      6: g_n3[2].phy.stop_clock();
      default: g_n3[3].phy.stop_clock();
    endcase
  endtask

  function automatic void start_port_clock(int port);
    case (port)
      0, 1, 2, 3: phy_start(port);
      4: g_n3[0].phy.start_clock();
      5: g_n3[1].phy.start_clock();
      6: g_n3[2].phy.start_clock();
      default: g_n3[3].phy.start_clock();
    endcase
  endfunction

  task automatic clock_state_expect(logic [7:0] lost, logic [7:0] present, string when);
    field_expect(REG_CLOCK_LOST, 32'h0000_00FF, 32'(lost), {"CLOCK_LOST ", when});
    field_expect(REG_STATUS, 32'h0000_FF03, {16'd0, present, 8'h03}, {"STATUS ", when});
    for (int port = 0; port < 8; port++)
      field_expect(port_reg(port, PORT_RX_STATUS), 1, 32'(lost[port]),
                   $sformatf("port %0d RX_STATUS %s", port, when));
  endtask

  task automatic test_clock_monitors();
    logic [31:0] value;

    setup_card(16);
    spread_drift(1);
    for (int i = 0; i < 4; i++)
      for (int lane = 0; lane < 4; lane++) sb_send_stream(lane, streams[lane + 4 * i], 128, 40);
    sb_drain(40);

    // Loss of every receive clock
    for (int port = 0; port < 8; port++) begin
      stop_port_clock(port);
      #300;
    end
    #3000;
    clock_state_expect(8'hFF, 8'h00, "with every clock stopped");
    field_expect(REG_IRQ_STATUS, 32'h0000_FF00, 32'h0000_FF00, "IRQ_STATUS with every clock stopped");
    for (int port = 0; port < 8; port++)
      field_expect(port_reg(port, PORT_CLOCK_LOSS), '1, 1, $sformatf("port %0d CLOCK_LOSS", port));

    // Port 0 returns for 40 us, stops again and returns for good later
    for (int port = 0; port < 8; port++) start_port_clock(port);
    #40000;
    stop_port_clock(0);
    #5000;
    start_port_clock(0);
    #70000;
    clock_state_expect(8'h01, 8'hFF, "100 us after the clocks returned, port 0 back 70 us");
    #40000;
    clock_state_expect(8'h00, 8'hFF, "after every clock returned");
    field_expect(port_reg(0, PORT_CLOCK_LOSS), '1, 1, "port 0 CLOCK_LOSS after a gap while lost");
    reg_write(REG_IRQ_STATUS, 32'h0000_FF00);
    field_expect(REG_IRQ_STATUS, '1, 0, "IRQ_STATUS after the clock-loss bits are cleared");

    // Host resets of every receive domain, seen pending until issued
    reg_write(REG_RESET, 32'h0000_FF00);
    reg_read(REG_RESET, value);
    note($sformatf("RESET_REQUEST reads %08h after the request", value));
    do begin
      #500;
      reg_read(REG_RESET, value);
    end while (value[15:8] != 0);
    #2000;
    clock_state_expect(8'h00, 8'hFF, "after the host reset of every receive domain");

    for (int i = 0; i < 6; i++)
      for (int lane = 0; lane < 4; lane++) sb_send_stream(lane, streams[(lane + 4 * i) % 16], 64 + 200 * i, 40);
    finish_traffic(QUIET_US, 16);
    for (int lane = 0; lane < 4; lane++)
      if (sb_forwarded[lane] != 10) fail($sformatf("lane %0d forwarded %0d of 10", lane, sb_forwarded[lane]));
  endtask

`include "tb_tests_clear.svh"
