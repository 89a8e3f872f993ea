// ============================================================================
// session_table.sv : PDU sessions, QoS flows and gNB peers
// ============================================================================

module session_table (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_card_core,

  input  logic [3:0]  ss_req_valid,
  input  logic [11:0] ss_req_session [4],
  input  logic [1:0]  ss_req_qf [4],
  output logic [3:0]  ss_rsp_valid,
  output logic [3:0]  ss_rsp_session_valid,
  output logic [3:0]  ss_rsp_blocked,
  output logic [3:0]  ss_rsp_flow_valid,
  output logic [5:0]  ss_rsp_qfi [4],
  output logic [1:0]  ss_rsp_cls [4],
  output logic [5:0]  ss_rsp_dscp [4],
  output logic [31:0] ss_rsp_remote_teid [4],
  output logic [31:0] ss_rsp_peer_ipv4 [4],
  output logic [47:0] ss_rsp_peer_mac [4],

  input  logic [3:0]  ul_req_valid,
  input  logic [11:0] ul_req_session [4],
  output logic [3:0]  ul_rsp_valid,
  output logic [3:0]  ul_rsp_session_valid,
  output logic [3:0]  ul_rsp_blocked,
  output logic [19:0] ul_rsp_teid_tag [4],
  output logic [12:0] ul_rsp_meter [4],
  output logic [3:0]  ul_rsp_flow_valid [4],
  output logic [5:0]  ul_rsp_flow_qfi [4][4],
  output logic [1:0]  ul_rsp_flow_cls [4][4],

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [23:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  // --------------------------------------------------------------------------
  // Table reset
  // --------------------------------------------------------------------------
  // The table takes rst_core through a synchronizer, so that its reset rises
  // and falls at clock edges only, because the session and peer memories
  // outlive a clk_core reset. Release comes two cycles after rst_core.
  // Requests carry no ready, so a request before then would be lost. None
  // comes, because every requester asks only after a frame's first words,
  // which its port holds in reset until one cycle after rst_core.
  logic rst_sessions;

  sync_2ff #(.RESET_VALUE(1'b1)) table_reset (
    .clk(clk_core), .rst(rst_card_core), .d(rst_core), .q(rst_sessions)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (rst_sessions && !rst_core && (ss_req_valid != '0 || ul_req_valid != '0))
      $error("session request lost in the release of the session reset");
`endif

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  localparam int SESSIONS       = 4096;
  localparam int PEERS          = 256;
  localparam int SLOTS          = 9;
  localparam int HOST_SLOT      = 8;
  localparam int DOWNLINK_DELAY = 13;
  localparam int UPLINK_DELAY   = 11;

  typedef struct packed {
    logic       valid;
    logic [5:0] qfi;
    logic [1:0] cls;
    logic [5:0] dscp;
  } flow_t;

  typedef struct packed {
    logic        valid;
    logic        blocked;
    logic [19:0] teid_tag;
    logic [31:0] remote_teid;
    logic [7:0]  peer;
    logic [12:0] ul_meter;
    flow_t [3:0] flow;
  } session_t;

  typedef struct packed {
    logic [31:0] ipv4;
    logic [47:0] mac;
  } peer_t;

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  logic [3:0] slot;

  always_ff @(posedge clk_core) begin
    if (rst_sessions || slot == 4'(SLOTS - 1))
      slot <= '0;
    else
      slot <= slot + 4'd1;
  end

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------
  // Slots 0-3 serve the downlink lanes, 4-7 the uplink lanes and 8 the host.
  logic [7:0]  pending;
  logic [11:0] held_session [8];
  logic [1:0]  held_qf [4];
  logic [7:0]  request;

  assign request = {ul_req_valid, ss_req_valid};

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 8; i++) begin
      if (rst_sessions)
        pending[i] <= 1'b0;
      else if (request[i])
        pending[i] <= 1'b1;
      else if (slot == 4'(i))
        pending[i] <= 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (ss_req_valid[i]) begin
        held_session[i] <= ss_req_session[i];
        held_qf[i]      <= ss_req_qf[i];
      end
      if (ul_req_valid[i])
        held_session[4+i] <= ul_req_session[i];
    end
  end

  // --------------------------------------------------------------------------
  // Register bus and shadow
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_MERGE,
    HOST_REPLY,
    HOST_WRITE,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic        host_peer;
  logic        host_write;
  logic [11:0] host_index;
  logic [2:0]  host_word;
  logic [31:0] host_word0;

  logic [31:0] shadow_session [1:6];
  logic [6:1]  staged_session;
  logic [31:0] shadow_peer [1:2];
  logic [2:1]  staged_peer;

  logic        rb_start, rb_session, rb_peer_range, rb_peer;
  session_t    session_read, session_latched, session_merged;
  peer_t       peer_read, peer_latched, peer_merged;
  logic        host_slot;

  assign rb_start      = rb_req && !rb_ack && host_state == HOST_IDLE;
  assign rb_session    = rb_addr[23:17] == 7'b0000001;
  assign rb_peer_range = rb_addr[23:16] == 8'h01;
  assign rb_peer       = rb_peer_range && rb_addr[15:12] == 4'h0;
  assign host_slot     = slot == 4'(HOST_SLOT);

  flow_t [3:0] merged_flows, latched_flows, read_flows;

  assign latched_flows = session_latched.flow;
  assign read_flows    = session_read.flow;

  always_comb begin
    merged_flows = session_latched.flow;
    for (int k = 0; k < 4; k++)
      if (staged_session[3+k])
        merged_flows[k] = {shadow_session[3+k][24], shadow_session[3+k][21:16],
                           shadow_session[3+k][9:8], shadow_session[3+k][5:0]};

    session_merged          = session_latched;
    session_merged.valid    = host_word0[31];
    session_merged.blocked  = host_word0[30];
    session_merged.teid_tag = host_word0[19:0];
    if (staged_session[1]) session_merged.remote_teid = shadow_session[1];
    if (staged_session[2]) begin
      session_merged.peer     = shadow_session[2][23:16];
      session_merged.ul_meter = shadow_session[2][12:0];
    end
    session_merged.flow = merged_flows;

    peer_merged      = peer_latched;
    peer_merged.ipv4 = host_word0;
    if (staged_peer[1]) peer_merged.mac[47:32] = shadow_peer[1][15:0];
    if (staged_peer[2]) peer_merged.mac[31:0]  = shadow_peer[2];
  end

  always_ff @(posedge clk_core) begin
    if (rst_sessions) begin
      host_state     <= HOST_IDLE;
      host_peer      <= 1'b0;
      host_write     <= 1'b0;
      host_index     <= '0;
      host_word      <= '0;
      host_word0     <= '0;
      staged_session <= '0;
      staged_peer    <= '0;
      rb_ack         <= 1'b0;
      rb_rdata       <= '0;
    end else begin
      rb_ack <= 1'b0;

      case (host_state)
        HOST_IDLE:
          if (rb_start) begin
            host_peer  <= rb_peer;
            host_write <= rb_we;
            host_index <= rb_session ? rb_addr[16:5] : {4'b0, rb_addr[11:4]};
            host_word  <= rb_session ? rb_addr[4:2] : {1'b0, rb_addr[3:2]};
            host_word0 <= rb_wdata;
            if (!(rb_session || rb_peer)) begin
              rb_ack   <= 1'b1;
              rb_rdata <= '0;
            end else if (rb_we && (rb_session ? rb_addr[4:2] != 3'd0 : rb_addr[3:2] != 2'd0)) begin
              rb_ack   <= 1'b1;
              rb_rdata <= '0;
              if (rb_session && rb_addr[4:2] != 3'd7) begin
                shadow_session[rb_addr[4:2]] <= rb_wdata;
                staged_session[rb_addr[4:2]] <= 1'b1;
              end
              if (rb_peer && rb_addr[3:2] == 2'd1) begin
                shadow_peer[1] <= rb_wdata;
                staged_peer[1] <= 1'b1;
              end
              if (rb_peer && rb_addr[3:2] == 2'd2) begin
                shadow_peer[2] <= rb_wdata;
                staged_peer[2] <= 1'b1;
              end
            end else begin
              host_state <= HOST_READ;
            end
          end

        HOST_READ:
          if (host_slot)
            host_state <= HOST_MERGE;

        // A commit keeps the old entry for the words that were not staged.
        HOST_MERGE: begin
          session_latched <= session_read;
          peer_latched    <= peer_read;
          if (host_write)
            host_state <= HOST_WRITE;
          else
            host_state <= HOST_REPLY;
        end

        HOST_REPLY: begin
          host_state <= HOST_DONE;
          rb_ack     <= 1'b1;
          rb_rdata   <= '0;
          if (host_peer)
            case (host_word[1:0])
              2'd0:    rb_rdata        <= peer_latched.ipv4;
              2'd1:    rb_rdata[15:0]  <= peer_latched.mac[47:32];
              2'd2:    rb_rdata        <= peer_latched.mac[31:0];
              default: ;
            endcase
          else
            case (host_word)
              3'd0: begin
                rb_rdata[31]   <= session_latched.valid;
                rb_rdata[30]   <= session_latched.blocked;
                rb_rdata[19:0] <= session_latched.teid_tag;
              end
              3'd1: rb_rdata <= session_latched.remote_teid;
              3'd2: begin
                rb_rdata[23:16] <= session_latched.peer;
                rb_rdata[12:0]  <= session_latched.ul_meter;
              end
              3'd7: ;
              default: begin
                rb_rdata[24]    <= latched_flows[2'(host_word - 3'd3)].valid;
                rb_rdata[21:16] <= latched_flows[2'(host_word - 3'd3)].qfi;
                rb_rdata[9:8]   <= latched_flows[2'(host_word - 3'd3)].cls;
                rb_rdata[5:0]   <= latched_flows[2'(host_word - 3'd3)].dscp;
              end
            endcase
        end

        HOST_WRITE:
          if (host_slot) begin
            host_state <= HOST_DONE;
            rb_ack     <= 1'b1;
            rb_rdata   <= '0;
            if (host_peer)
              staged_peer <= '0;
            else
              staged_session <= '0;
          end

        default:
          host_state <= HOST_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Session memory
  // --------------------------------------------------------------------------
  // The upper bank holds sessions 2048-4095 rotated by 4 bits, so that no EBR
  // of it has the same nets as an EBR of the lower bank. Twin EBR are stacked
  // on one site by the static placer, which then never separates them.
  localparam int RECORD = $bits(session_t);

  (* no_rw_check *) logic [RECORD-1:0] session_lower [SESSIONS/2];
  (* no_rw_check *) logic [RECORD-1:0] session_upper [SESSIONS/2];
  logic [RECORD-1:0] lower_read, upper_read, merged_rotated;
  logic              upper_selected;
  logic [11:0]       session_address;
  logic              session_write;

  always_comb begin
    session_address = host_index;
    for (int i = 0; i < 8; i++)
      if (slot == 4'(i))
        session_address = held_session[i];
  end

  assign session_write = host_state == HOST_WRITE && host_slot && !host_peer && !rst_sessions;

  assign merged_rotated = {session_merged[RECORD-5:0], session_merged[RECORD-1:RECORD-4]};

  always_ff @(posedge clk_core) begin
    if (session_write && !host_index[11])
      session_lower[host_index[10:0]] <= session_merged;
    if (session_write && host_index[11])
      session_upper[host_index[10:0]] <= merged_rotated;
    lower_read     <= session_lower[session_address[10:0]];
    upper_read     <= session_upper[session_address[10:0]];
    upper_selected <= session_address[11];
  end

  assign session_read = upper_selected ? {upper_read[3:0], upper_read[RECORD-1:4]} : lower_read;

  // --------------------------------------------------------------------------
  // Read pipeline tags
  // --------------------------------------------------------------------------
  logic        read_live [1:3];
  logic [3:0]  read_slot [1:3];
  logic [1:0]  read_qf   [1:2];
  logic        stage_valid [2:3];
  logic        stage_blocked [2:3];
  logic [31:0] stage_remote_teid [2:3];
  flow_t [3:0] stage_flows;
  flow_t       stage_flow;
  logic [7:0]  peer_index;

  always_ff @(posedge clk_core) begin
    if (rst_sessions) begin
      read_live[1] <= 1'b0;
      read_live[2] <= 1'b0;
      read_live[3] <= 1'b0;
    end else begin
      read_live[1] <= slot < 4'd8 && pending[slot[2:0]];
      read_live[2] <= read_live[1];
      read_live[3] <= read_live[2];
    end
    read_slot[1] <= slot;
    read_slot[2] <= read_slot[1];
    read_slot[3] <= read_slot[2];
    read_qf[1]   <= held_qf[slot[1:0]];
    read_qf[2]   <= read_qf[1];

    stage_valid[2]       <= session_read.valid;
    stage_blocked[2]     <= session_read.blocked;
    stage_remote_teid[2] <= session_read.remote_teid;
    stage_flows          <= session_read.flow;
    peer_index           <= session_read.peer;

    stage_valid[3]       <= stage_valid[2];
    stage_blocked[3]     <= stage_blocked[2];
    stage_remote_teid[3] <= stage_remote_teid[2];
    stage_flow           <= stage_flows[read_qf[2]];
  end

  // --------------------------------------------------------------------------
  // Peer memory
  // --------------------------------------------------------------------------
  (* no_rw_check *) peer_t peer_mem [PEERS];
  logic [7:0] peer_address;
  logic       peer_write;

  assign peer_address = host_slot ? host_index[7:0] : peer_index;
  assign peer_write   = host_state == HOST_WRITE && host_slot && host_peer && !rst_sessions;

  always_ff @(posedge clk_core) begin
    if (peer_write)
      peer_mem[host_index[7:0]] <= peer_merged;
    peer_read <= peer_mem[peer_address];
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [DOWNLINK_DELAY-1:0] downlink_delay [4];
  logic [UPLINK_DELAY-1:0]   uplink_delay   [4];

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (rst_sessions) begin
        downlink_delay[i] <= '0;
        uplink_delay[i]   <= '0;
      end else begin
        downlink_delay[i] <= {downlink_delay[i][DOWNLINK_DELAY-2:0], ss_req_valid[i]};
        uplink_delay[i]   <= {uplink_delay[i][UPLINK_DELAY-2:0], ul_req_valid[i]};
      end

      if (read_live[3] && read_slot[3] == 4'(i)) begin
        ss_rsp_session_valid[i] <= stage_valid[3];
        ss_rsp_blocked[i]       <= stage_blocked[3];
        ss_rsp_flow_valid[i]    <= stage_flow.valid;
        ss_rsp_qfi[i]           <= stage_flow.qfi;
        ss_rsp_cls[i]           <= stage_flow.cls;
        ss_rsp_dscp[i]          <= stage_flow.dscp;
        ss_rsp_remote_teid[i]   <= stage_remote_teid[3];
        ss_rsp_peer_ipv4[i]     <= peer_read.ipv4;
        ss_rsp_peer_mac[i]      <= peer_read.mac;
      end

      if (read_live[1] && read_slot[1] == 4'(4 + i)) begin
        ul_rsp_session_valid[i] <= session_read.valid;
        ul_rsp_blocked[i]       <= session_read.blocked;
        ul_rsp_teid_tag[i]      <= session_read.teid_tag;
        ul_rsp_meter[i]         <= session_read.ul_meter;
        for (int k = 0; k < 4; k++) begin
          ul_rsp_flow_valid[i][k] <= read_flows[k].valid;
          ul_rsp_flow_qfi[i][k]   <= read_flows[k].qfi;
          ul_rsp_flow_cls[i][k]   <= read_flows[k].cls;
        end
      end
    end
  end

  always_comb
    for (int i = 0; i < 4; i++) begin
      ss_rsp_valid[i] = downlink_delay[i][DOWNLINK_DELAY-1];
      ul_rsp_valid[i] = uplink_delay[i][UPLINK_DELAY-1];
    end

endmodule
