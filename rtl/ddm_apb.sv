// APB3 host interface and crossings

module ddm_apb #(
  parameter int GUARD_TAPS = 2
) (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        cfg_enable,
  output logic [3:0]  cfg_mag_shift,
  output logic [7:0]  cfg_threshold,
  output logic [27:0] cfg_tx_off,
  output logic [27:0] cfg_guard_off,
  output logic        commit_staged,
  input  logic        commit_done,

  input  logic [15:0] status_frame_number,
  input  logic [15:0] status_frame_start,
  input  logic [15:0] status_frame_count,
  input  logic [15:0] status_write_seq,
  input  logic [15:0] status_stray,
  input  logic [15:0] status_retired,
  input  logic [15:0] status_gate_index,
  input  logic        status_enable,
  input  logic        event_frame,
  input  logic        event_retired,

  output logic        list_request,
  output logic [15:0] list_seq,
  input  logic        list_done,
  input  logic [47:0] list_data,
  input  logic        list_held,
  input  logic        list_overwritten
);

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrThreshold = 12'h008;
  localparam logic [11:0] AddrTxOffset = 12'h00C;
  localparam logic [11:0] AddrGuardOffset = 12'h010;
  localparam logic [11:0] AddrCommit = 12'h014;
  localparam logic [11:0] AddrIrqStatus = 12'h018;
  localparam logic [11:0] AddrIrqEnable = 12'h01C;
  localparam logic [11:0] AddrFrameNumber = 12'h020;
  localparam logic [11:0] AddrFrameStart = 12'h024;
  localparam logic [11:0] AddrFrameCount = 12'h028;
  localparam logic [11:0] AddrWriteSeq = 12'h02C;
  localparam logic [11:0] AddrStrayCount = 12'h030;
  localparam logic [11:0] AddrRetiredCount = 12'h034;
  localparam logic [11:0] AddrGateIndex = 12'h038;
  localparam logic [11:0] AddrCoreStatus = 12'h03C;
  localparam logic [11:0] AddrListSeq = 12'h040;
  localparam logic [11:0] AddrListLo = 12'h044;
  localparam logic [11:0] AddrListHi = 12'h048;

  localparam logic [31:0] IdValue = 32'h4444_4D01;

  initial begin
    assert (GUARD_TAPS >= 1 && GUARD_TAPS <= 4);
  end

  // Spread four 7-bit offset fields onto byte lanes
  function automatic logic [31:0] spread_offsets(input logic [27:0] fields);
    spread_offsets = {1'b0, fields[27:21], 1'b0, fields[20:14], 1'b0, fields[13:7], 1'b0, fields[6:0]};
  endfunction

  // pclk-domain handshake levels
  logic commit_request;
  logic status_request;
  logic list_read_request;
  logic frame_ack;
  logic retired_ack;
  logic apb_ready;

  // clk-domain handshake levels
  logic commit_busy;
  logic commit_ack;
  logic status_ack;
  logic list_read_ack;
  logic frame_request;
  logic retired_request;
  logic core_ready;

  // Synchronized levels
  logic commit_request_sync;
  logic status_request_sync;
  logic list_read_request_sync;
  logic frame_ack_sync;
  logic retired_ack_sync;
  logic apb_ready_sync;
  logic commit_busy_sync;
  logic commit_ack_sync;
  logic status_ack_sync;
  logic list_read_ack_sync;
  logic frame_request_sync;
  logic retired_request_sync;
  logic core_ready_sync;

  // Hold every crossing word (configuration, LIST_SEQ, status snapshot, list
  // result) stable while its request or acknowledge is high, and sample it only
  // behind the synchronized level. The constraints bound these paths at one clk
  // period on that basis.

  // Synchronize pclk levels into clk
  ddm_sync u_commit_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (commit_request),
    .data_out (commit_request_sync)
  );

  ddm_sync u_status_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  ddm_sync u_list_read_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (list_read_request),
    .data_out (list_read_request_sync)
  );

  ddm_sync u_frame_ack_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (frame_ack),
    .data_out (frame_ack_sync)
  );

  ddm_sync u_retired_ack_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (retired_ack),
    .data_out (retired_ack_sync)
  );

  ddm_sync u_apb_ready_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (apb_ready),
    .data_out (apb_ready_sync)
  );

  // Synchronize clk levels into pclk
  ddm_sync u_commit_busy_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (commit_busy),
    .data_out (commit_busy_sync)
  );

  ddm_sync u_commit_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (commit_ack),
    .data_out (commit_ack_sync)
  );

  ddm_sync u_status_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  ddm_sync u_list_read_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (list_read_ack),
    .data_out (list_read_ack_sync)
  );

  ddm_sync u_frame_request_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (frame_request),
    .data_out (frame_request_sync)
  );

  ddm_sync u_retired_request_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (retired_request),
    .data_out (retired_request_sync)
  );

  ddm_sync u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // Configuration registers, no reset
  logic        host_enable;
  logic [3:0]  host_mag_shift;
  logic [7:0]  host_threshold;
  logic [27:0] host_tx_off;
  logic [6:0]  host_guard_off [GUARD_TAPS];
  logic [27:0] host_guard_word;

  // Host registers
  logic [15:0] host_list_seq;
  logic [15:0] list_high;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic        commit_acknowledged;
  logic        commit_pending;

  // Transfer state
  logic apb_settling;
  logic apb_settled;
  logic transfer_held;
  logic status_wait;
  logic list_wait;

  // Held words from the clk domain
  logic [15:0] snapshot_frame_number;
  logic [15:0] snapshot_frame_start;
  logic [15:0] snapshot_frame_count;
  logic [15:0] snapshot_write_seq;
  logic [15:0] snapshot_stray;
  logic [15:0] snapshot_retired;
  logic [15:0] snapshot_gate_index;
  logic        snapshot_enable;
  logic        snapshot_staged;
  logic [47:0] list_result_data;
  logic        list_result_held;
  logic        list_result_overwritten;

  // Assemble the guard offsets, unused taps read 0
  always_comb begin
    host_guard_word = '0;
    for (int g = 0; g < GUARD_TAPS; g++) begin
      host_guard_word[7*g +: 7] = host_guard_off[g];
    end
  end

  assign commit_pending = commit_request | commit_acknowledged | commit_busy_sync | commit_ack_sync;

  // Hold the first transfer after presetn until the pclk synchronizers carry
  // real samples, because their reset value reads as an idle core.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_settling <= 1'b0;
      apb_settled <= 1'b0;
    end else begin
      apb_settling <= 1'b1;
      apb_settled <= apb_settling;
    end
  end

  // Decode the address
  logic        setup_phase;
  logic        decode;
  logic        mapped;
  logic        read_only;
  logic        config_address;
  logic        commit_address;
  logic        status_address;
  logic        list_address;
  logic        core_address;
  logic [31:0] local_data;

  // Catch an access phase whose setup fell inside the reset, so a transfer
  // that starts as presetn rises waits with pready low instead of being lost.
  logic orphan_access;

  assign setup_phase = psel & ~penable;
  assign orphan_access = psel & penable & ~pready & ~transfer_held & ~status_wait & ~list_wait;
  assign decode = (setup_phase | transfer_held | orphan_access) & apb_settled;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    config_address = 1'b0;
    commit_address = 1'b0;
    status_address = 1'b0;
    list_address = 1'b0;
    local_data = '0;
    case (paddr)
      AddrId: begin
        read_only = 1'b1;
        local_data = IdValue;
      end
      AddrCtrl: begin
        config_address = 1'b1;
        local_data = {24'd0, host_mag_shift, 3'd0, host_enable};
      end
      AddrThreshold: begin
        config_address = 1'b1;
        local_data = {24'd0, host_threshold};
      end
      AddrTxOffset: begin
        config_address = 1'b1;
        local_data = spread_offsets(host_tx_off);
      end
      AddrGuardOffset: begin
        config_address = 1'b1;
        local_data = spread_offsets(host_guard_word);
      end
      AddrCommit: begin
        commit_address = 1'b1;
        local_data = {30'd0, core_ready_sync, commit_pending};
      end
      AddrIrqStatus: begin
        local_data = {28'd0, irq_status};
      end
      AddrIrqEnable: begin
        local_data = {28'd0, irq_enable};
      end
      AddrFrameNumber, AddrFrameStart, AddrFrameCount, AddrWriteSeq,
      AddrStrayCount, AddrRetiredCount, AddrGateIndex, AddrCoreStatus: begin
        read_only = 1'b1;
        status_address = 1'b1;
      end
      AddrListSeq: begin
        local_data = {16'd0, host_list_seq};
      end
      AddrListLo: begin
        read_only = 1'b1;
        list_address = 1'b1;
      end
      AddrListHi: begin
        read_only = 1'b1;
        local_data = {16'd0, list_high};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign core_address = status_address | list_address;

  // Classify the transfer
  logic        decode_error;
  logic        decode_wait;
  logic [31:0] decode_data;
  logic        write_accept;

  always_comb begin
    if (!mapped) begin
      decode_error = 1'b1;
    end else if (pwrite) begin
      decode_error = read_only | (config_address & commit_pending) | (commit_address & (commit_pending | ~core_ready_sync));
    end else begin
      decode_error = core_address & ~core_ready_sync;
    end
  end

  assign decode_wait = ~pwrite & core_address & core_ready_sync;
  assign decode_data = pwrite ? 32'd0 : local_data;
  assign write_accept = decode & pwrite & ~decode_error;

  // Decode the write strobes
  logic write_ctrl;
  logic write_threshold;
  logic write_tx_offset;
  logic write_guard_offset;
  logic write_commit;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_list_seq;

  assign write_ctrl = write_accept & (paddr == AddrCtrl);
  assign write_threshold = write_accept & (paddr == AddrThreshold);
  assign write_tx_offset = write_accept & (paddr == AddrTxOffset);
  assign write_guard_offset = write_accept & (paddr == AddrGuardOffset);
  assign write_commit = write_accept & commit_address & pwdata[0];
  assign write_irq_status = write_accept & (paddr == AddrIrqStatus);
  assign write_irq_enable = write_accept & (paddr == AddrIrqEnable);
  assign write_list_seq = write_accept & (paddr == AddrListSeq);

  // Select the snapshot word
  logic [31:0] snapshot_word;

  always_comb begin
    case (paddr[4:2])
      3'd0: snapshot_word = {16'd0, snapshot_frame_number};
      3'd1: snapshot_word = {16'd0, snapshot_frame_start};
      3'd2: snapshot_word = {16'd0, snapshot_frame_count};
      3'd3: snapshot_word = {16'd0, snapshot_write_seq};
      3'd4: snapshot_word = {16'd0, snapshot_stray};
      3'd5: snapshot_word = {16'd0, snapshot_retired};
      3'd6: snapshot_word = {16'd0, snapshot_gate_index};
      default: snapshot_word = {30'd0, snapshot_staged, snapshot_enable};
    endcase
  end

  // Finish waiting transfers
  logic status_finish;
  logic list_finish;
  logic list_good;
  logic list_overrun;

  assign status_finish = status_wait & core_ready_sync & status_request & status_ack_sync;
  assign list_finish = list_wait & core_ready_sync & list_read_request & list_read_ack_sync;
  assign list_good = list_finish & list_result_held;
  assign list_overrun = list_finish & ~list_result_held & list_result_overwritten;

  // Drive the APB response
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      transfer_held <= 1'b0;
      status_wait <= 1'b0;
      list_wait <= 1'b0;
    end else if (decode) begin
      transfer_held <= 1'b0;
      status_wait <= decode_wait & status_address;
      list_wait <= decode_wait & list_address;
      pready <= ~decode_wait;
      pslverr <= decode_error;
      prdata <= decode_data;
    end else if (setup_phase || orphan_access) begin
      transfer_held <= 1'b1;
      pready <= 1'b0;
    end else if (transfer_held) begin
      pready <= 1'b0;
    end else if (status_wait) begin
      if (!core_ready_sync) begin
        status_wait <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (status_finish) begin
        status_wait <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b0;
        prdata <= snapshot_word;
      end
    end else if (list_wait) begin
      if (!core_ready_sync) begin
        list_wait <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (list_finish) begin
        list_wait <= 1'b0;
        pready <= 1'b1;
        pslverr <= ~list_result_held;
        prdata <= list_result_held ? list_result_data[31:0] : 32'd0;
      end
    end else begin
      pready <= 1'b1;
      pslverr <= 1'b0;
    end
  end

  // Write the configuration registers
  always_ff @(posedge pclk) begin
    if (write_ctrl) begin
      host_enable <= pwdata[0];
      host_mag_shift <= pwdata[7:4];
    end
    if (write_threshold) begin
      host_threshold <= pwdata[7:0];
    end
    if (write_tx_offset) begin
      host_tx_off <= {pwdata[30:24], pwdata[22:16], pwdata[14:8], pwdata[6:0]};
    end
    if (write_guard_offset) begin
      for (int g = 0; g < GUARD_TAPS; g++) begin
        host_guard_off[g] <= pwdata[8*g +: 7];
      end
    end
  end

  // Raise COMMIT_DONE only once the core has left its busy state, so PENDING
  // already reads 0 when the host sees the interrupt.
  logic commit_complete;

  assign commit_complete = commit_acknowledged & ~commit_busy_sync & ~commit_ack_sync & core_ready_sync;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      commit_request <= 1'b0;
      commit_acknowledged <= 1'b0;
    end else if (!core_ready_sync) begin
      commit_request <= 1'b0;
      commit_acknowledged <= 1'b0;
    end else if (commit_request && commit_ack_sync) begin
      commit_request <= 1'b0;
      commit_acknowledged <= 1'b1;
    end else if (commit_complete) begin
      commit_acknowledged <= 1'b0;
    end else if (write_commit) begin
      commit_request <= 1'b1;
    end
  end

  // Request a status snapshot
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_request <= 1'b0;
    end else if (!core_ready_sync) begin
      status_request <= 1'b0;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end else if (status_wait && !status_ack_sync) begin
      status_request <= 1'b1;
    end
  end

  // Request a list read
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      list_read_request <= 1'b0;
    end else if (!core_ready_sync) begin
      list_read_request <= 1'b0;
    end else if (list_read_request && list_read_ack_sync) begin
      list_read_request <= 1'b0;
    end else if (list_wait && !list_read_ack_sync) begin
      list_read_request <= 1'b1;
    end
  end

  // Keep LIST_SEQ and LIST_HI
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      host_list_seq <= '0;
      list_high <= '0;
    end else begin
      if (write_list_seq) begin
        host_list_seq <= pwdata[15:0];
      end else if (list_good) begin
        host_list_seq <= host_list_seq + 16'd1;
      end
      if (list_good) begin
        list_high <= list_result_data[47:32];
      end
    end
  end

  // Acknowledge core events
  logic frame_armed;
  logic retired_armed;
  logic frame_set;
  logic retired_set;

  assign frame_set = frame_armed & frame_request_sync & ~frame_ack;
  assign retired_set = retired_armed & retired_request_sync & ~retired_ack;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      frame_armed <= 1'b0;
      frame_ack <= 1'b0;
      retired_armed <= 1'b0;
      retired_ack <= 1'b0;
      apb_ready <= 1'b0;
    end else begin
      if (apb_settled && !frame_request_sync) begin
        frame_armed <= 1'b1;
      end
      if (frame_set) begin
        frame_ack <= 1'b1;
      end else if (!frame_request_sync) begin
        frame_ack <= 1'b0;
      end
      if (apb_settled && !retired_request_sync) begin
        retired_armed <= 1'b1;
      end
      if (retired_set) begin
        retired_ack <= 1'b1;
      end else if (!retired_request_sync) begin
        retired_ack <= 1'b0;
      end
      apb_ready <= frame_armed & retired_armed;
    end
  end

  // Update IRQ_STATUS, set wins over clear
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set = {list_overrun, retired_set, commit_complete, frame_set};
  assign irq_clear = write_irq_status ? pwdata[3:0] : 4'd0;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_irq_enable) begin
        irq_enable <= pwdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Write data bits that no register holds
  logic unused_write_bits;

  assign unused_write_bits = ^{pwdata[31], pwdata[23]};

  // Wait out the synchronizers after the core reset
  logic core_settling;
  logic core_settled;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settling <= 1'b0;
      core_settled <= 1'b0;
    end else begin
      core_settling <= 1'b1;
      core_settled <= core_settling;
    end
  end

  // Arm each responder once its request is seen low. CORE_READY rises only
  // after every responder is armed, so a pclk requester that missed a short
  // core reset still sees CORE_READY low and withdraws.
  logic commit_armed;
  logic status_armed;
  logic list_armed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_armed <= 1'b0;
      status_armed <= 1'b0;
      list_armed <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (core_settled && !commit_request_sync) begin
        commit_armed <= 1'b1;
      end
      if (core_settled && !status_request_sync) begin
        status_armed <= 1'b1;
      end
      if (core_settled && !list_read_request_sync) begin
        list_armed <= 1'b1;
      end
      core_ready <= commit_armed & status_armed & list_armed;
    end
  end

  // Remember a request that falls during the load, so the load finishes and
  // the core returns to idle without an acknowledge.
  logic commit_accept;
  logic commit_dropped;
  logic commit_kept;

  assign commit_accept = commit_armed & commit_request_sync & ~commit_busy;
  assign commit_kept = commit_request_sync & ~commit_dropped;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_busy <= 1'b0;
      commit_staged <= 1'b0;
      commit_ack <= 1'b0;
      commit_dropped <= 1'b0;
    end else begin
      if (commit_accept) begin
        commit_busy <= 1'b1;
        commit_staged <= 1'b1;
      end else if (commit_staged && commit_done) begin
        commit_staged <= 1'b0;
        commit_ack <= commit_kept;
        commit_busy <= commit_kept;
      end else if (commit_ack && !commit_request_sync) begin
        commit_ack <= 1'b0;
        commit_busy <= 1'b0;
      end
      if (commit_accept) begin
        commit_dropped <= 1'b0;
      end else if (commit_staged && !commit_request_sync) begin
        commit_dropped <= 1'b1;
      end
    end
  end

  // Copy the configuration into the staging copy
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_mag_shift <= '0;
      cfg_threshold <= '0;
      cfg_tx_off <= '0;
      cfg_guard_off <= '0;
    end else if (commit_accept) begin
      cfg_enable <= host_enable;
      cfg_mag_shift <= host_mag_shift;
      cfg_threshold <= host_threshold;
      cfg_tx_off <= host_tx_off;
      cfg_guard_off <= host_guard_word;
    end
  end

  // Capture the status snapshot
  logic status_accept;

  assign status_accept = status_armed & status_request_sync & ~status_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_accept) begin
      status_ack <= 1'b1;
    end else if (!status_request_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_accept) begin
      snapshot_frame_number <= status_frame_number;
      snapshot_frame_start <= status_frame_start;
      snapshot_frame_count <= status_frame_count;
      snapshot_write_seq <= status_write_seq;
      snapshot_stray <= status_stray;
      snapshot_retired <= status_retired;
      snapshot_gate_index <= status_gate_index;
      snapshot_enable <= status_enable;
      snapshot_staged <= commit_staged;
    end
  end

  // Serve a list read
  logic list_accept;
  logic list_dropped;
  logic list_kept;

  assign list_accept = list_armed & list_read_request_sync & ~list_request & ~list_read_ack;
  assign list_kept = list_read_request_sync & ~list_dropped;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      list_request <= 1'b0;
      list_read_ack <= 1'b0;
      list_dropped <= 1'b0;
      list_seq <= '0;
    end else begin
      if (list_accept) begin
        list_request <= 1'b1;
        list_seq <= host_list_seq;
      end else if (list_request && list_done) begin
        list_request <= 1'b0;
        list_read_ack <= list_kept;
      end else if (!list_read_request_sync) begin
        list_read_ack <= 1'b0;
      end
      if (list_accept) begin
        list_dropped <= 1'b0;
      end else if (list_request && !list_read_request_sync) begin
        list_dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_request && list_done) begin
      list_result_data <= list_data;
      list_result_held <= list_held;
      list_result_overwritten <= list_overwritten;
    end
  end

  // Drop queued events while the APB side is in reset, because presetn clears
  // IRQ_STATUS and a request held across it would never be answered.
  logic frame_pending;
  logic retired_pending;
  logic frame_raise;
  logic retired_raise;

  assign frame_raise = frame_pending & ~frame_request & ~frame_ack_sync;
  assign retired_raise = retired_pending & ~retired_request & ~retired_ack_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_pending <= 1'b0;
      frame_request <= 1'b0;
      retired_pending <= 1'b0;
      retired_request <= 1'b0;
    end else if (!apb_ready_sync) begin
      frame_pending <= 1'b0;
      frame_request <= 1'b0;
      retired_pending <= 1'b0;
      retired_request <= 1'b0;
    end else begin
      if (event_frame) begin
        frame_pending <= 1'b1;
      end else if (frame_raise) begin
        frame_pending <= 1'b0;
      end
      if (frame_raise) begin
        frame_request <= 1'b1;
      end else if (frame_ack_sync) begin
        frame_request <= 1'b0;
      end
      if (event_retired) begin
        retired_pending <= 1'b1;
      end else if (retired_raise) begin
        retired_pending <= 1'b0;
      end
      if (retired_raise) begin
        retired_request <= 1'b1;
      end else if (retired_ack_sync) begin
        retired_request <= 1'b0;
      end
    end
  end

  // Check the core handshake rules
  always_ff @(posedge clk) begin
    assert (!(commit_done && !commit_staged));
    assert (!(list_done && !list_request));
  end

endmodule
