  task automatic init_apb();
    apb_done_vector = 0;
    apb_done_time = 0.0;
    apb_reset_seen = 0;
    m_shadow_l = SHADOW_L_RESET;
    m_shadow_rs = SHADOW_RS_RESET;
    m_post = 0;
    m_shadow_known = 1;
    m_post_known = 1;
    commits.delete();
    arms.delete();
    commit_sent = 0;
    arm_sent = 0;
  endtask

  // One transfer through the module's APB process
  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err);
    longint count = apb_done_count;
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_request = 1;
    wait (apb_done_count != count);
    rdata = apb_result_data;
    err = apb_result_err;
    if (apb_result_settled && !apb_reset_seen && apb_result_waits > 0)
      fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read", addr, apb_result_waits));
    if (log_on) $display("@%s %0d %03h %08h %0d", write ? "W" : "R", apb_done_vector, addr, write ? wdata : rdata, err);
  endtask

  function automatic int static_error(logic [11:0] addr, logic [31:0] data, bit write);
    case ({addr[11:2], 2'b00})
      ADDR_ID, ADDR_STATUS, ADDR_TRIGGER, ADDR_DROP_COUNT: return write ? EXPECT_ERR : EXPECT_OK;
      ADDR_REVISION: return write ? EXPECT_ERR : EXPECT_OK;
      ADDR_COMMAND, ADDR_SHADOW_RS, ADDR_POST_COUNT: return EXPECT_OK;
      ADDR_SHADOW_L: return write && (data[20:0] < 21'd4 || data[20:0] > 21'd1048576) ? EXPECT_ERR : EXPECT_OK;
      default: return EXPECT_ERR;
    endcase
  endfunction

  // A write with the outcome expected by the caller; the static rules (map, read-only, range) override it.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input int expect_err, output bit err);
    logic [31:0] unused;
    int expected = static_error(addr, data, 1) == EXPECT_ERR ? EXPECT_ERR : expect_err;
    bit acq_low_before = acq_rst_n !== 1'b1;
    apb_xfer(1, addr, data, unused, err);
    if ({addr[11:2], 2'b00} == ADDR_COMMAND && acq_low_before && acq_rst_n !== 1'b1 && !err)
      fail($sformatf("COMMAND write of 0x%08h taken while acq_rst_n was low", data));
    // A command that completes in the acquisition reset is dropped with it.
    if ({addr[11:2], 2'b00} == ADDR_COMMAND && acq_rst_n !== 1'b1) return;
    if (expected != EXPECT_ANY && int'(err) != expected)
      fail($sformatf("write of 0x%08h to 0x%03h ended %s, expected %s", data, addr,
                     err ? "with pslverr" : "without pslverr", expected == EXPECT_ERR ? "pslverr" : "none"));
    if (err) return;
    case ({addr[11:2], 2'b00})
      ADDR_SHADOW_L: begin m_shadow_l = {11'd0, data[20:0]}; m_shadow_known = 1; end
      ADDR_SHADOW_RS: begin m_shadow_rs = data & SHADOW_RS_MASK; m_shadow_known = 1; end
      ADDR_POST_COUNT: begin m_post = {16'd0, data[15:0]}; m_post_known = 1; end
      ADDR_COMMAND: begin
        if (data[0]) begin
          commit_t entry;
          if (!m_shadow_known) fail("commit sent while the bench does not know the shadow");
          entry.lo = apb_done_vector - 1;
          entry.hi = apb_done_vector + CMD_WINDOW;
          entry.length = int'(m_shadow_l[20:0]);
          entry.recip = int'(m_shadow_rs[17:0]);
          entry.shift = int'(m_shadow_rs[28:24]);
          entry.run = m_shadow_rs[31];
          commits.push_back(entry);
          commit_sent = 1;
        end
        if (data[1]) begin
          arm_t entry;
          if (!m_post_known) fail("ARM sent while the bench does not know POST_COUNT");
          entry.lo = apb_done_vector - 1;
          entry.hi = apb_done_vector + CMD_WINDOW;
          entry.post = int'(m_post[15:0]);
          arms.push_back(entry);
          arm_sent = 1;
        end
      end
      default: ;
    endcase
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    bit err;
    reg_write(addr, data, EXPECT_OK, err);
  endtask

  // A read, checked against the model where the model knows the value.
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    int expected = static_error(addr, 0, 0);
    apb_xfer(0, addr, 0, data, err);
    if (int'(err) != expected) fail($sformatf("read of 0x%03h ended %s", addr, err ? "with pslverr" : "without pslverr"));
    case ({addr[11:2], 2'b00})
      ADDR_ID: if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
      ADDR_COMMAND: if (data !== 0) fail($sformatf("COMMAND reads 0x%08h", data));
      ADDR_SHADOW_L: if (m_shadow_known && data !== m_shadow_l) fail($sformatf("SHADOW_L reads 0x%08h, expected 0x%08h", data, m_shadow_l));
      ADDR_SHADOW_RS: if (m_shadow_known && data !== m_shadow_rs) fail($sformatf("SHADOW_RS reads 0x%08h, expected 0x%08h", data, m_shadow_rs));
      ADDR_POST_COUNT: if (m_post_known && data !== m_post) fail($sformatf("POST_COUNT reads 0x%08h, expected 0x%08h", data, m_post));
      ADDR_STATUS: begin
        if (data[31:8] !== 0) fail($sformatf("STATUS reserved bits read 0x%08h", data));
        check_status_step(data);
        if (!data[ST_COMMIT_BUSY]) commit_sent = 0;
        if (!data[ST_ARM_BUSY]) arm_sent = 0;
      end
      ADDR_TRIGGER: if (data[31:25] !== 0 || data[15:10] !== 0) fail($sformatf("TRIGGER reserved bits read 0x%08h", data));
      ADDR_REVISION: if (data !== REVISION_VALUE) fail($sformatf("REVISION reads 0x%08h, expected 0x%08h", data, REVISION_VALUE));
      ADDR_DROP_COUNT: begin
        if (data[31:16] !== 0) fail($sformatf("DROP_COUNT reserved bits read 0x%08h", data));
        if (last_drop_resets == apb_setup_acq_resets && data[15:0] < last_drop_count)
          fail($sformatf("DROP_COUNT went from %0d down to %0d", last_drop_count, data[15:0]));
        last_drop_count = data[15:0];
        last_drop_resets = apb_setup_acq_resets;
      end
      default: if (data !== 0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", addr, data));
    endcase
  endtask

  function automatic int ring_state_of(logic [31:0] status);
    case ({status[ST_STOPPED], status[ST_TRIGGERED], status[ST_ARMED]})
      3'b000: return 0;
      3'b001: return 1;
      3'b011: return 2;
      3'b100: return 3;
      default: return -1;
    endcase
  endfunction

  // Every STATUS read shows a ring state that exists, and reads a few cycles apart only make the moves the ring can.
  function automatic void check_status_step(logic [31:0] status);
    string names [4] = '{"IDLE", "ARMED", "TRIGGERED", "STOPPED"};
    int now_state = ring_state_of(status);
    int was_state = ring_state_of(last_status);
    if (now_state < 0) fail($sformatf("STATUS 0x%02h shows no ring state", status[7:0]));
    else if ($realtime - last_status_time < 4.0 * pclk_period_ns && was_state >= 0 && acq_rst_n === 1'b1) begin
      if ((was_state == 1 || was_state == 2) && now_state == 0 || was_state == 3 && now_state == 2 || was_state == 0 && now_state == 3)
        fail($sformatf("ring state went from %s to %s between two reads", names[was_state], names[now_state]));
      if (last_status[ST_ARM_WAIT] && !status[ST_ARM_WAIT] && !status[ST_ARMED] && !status[ST_ARM_BUSY])
        fail($sformatf("ARM_WAIT fell without ARMED: STATUS 0x%02h after 0x%02h", status[7:0], last_status[7:0]));
      if (!last_status[ST_ARM_WAIT] && status[ST_ARM_WAIT] && was_state != 3 && now_state != 3)
        fail($sformatf("ARM_WAIT rose while the ring was not STOPPED: STATUS 0x%02h after 0x%02h", status[7:0], last_status[7:0]));
    end
    // A busy bit shows a command that software sent and that has not finished.
    if (status[ST_COMMIT_BUSY] && !commit_sent) fail($sformatf("COMMIT_BUSY reads 1 with no commit sent: STATUS 0x%02h", status[7:0]));
    if (status[ST_ARM_BUSY] && !arm_sent) fail($sformatf("ARM_BUSY reads 1 with no ARM sent: STATUS 0x%02h", status[7:0]));
    last_status = status;
    last_status_time = $realtime;
  endfunction

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(int bit_index, bit value, int timeout_reads, string what);
    logic [31:0] status;
    for (int i = 0; i < timeout_reads; i++) begin
      read_status(status);
      if (status[bit_index] === value) return;
    end
    fail($sformatf("STATUS bit %0d did not read %0d: %s", bit_index, value, what));
  endtask

  task automatic wait_acq_run();
    wait_status(ST_ACQ_RUN, 1, 40, "ACQ_RUN after the acquisition reset");
  endtask

  // Reset values, after both resets
  task automatic read_all_registers(bit after_power_on);
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    reg_read(ADDR_REVISION, value);
    reg_read(ADDR_COMMAND, value);
    reg_read(ADDR_SHADOW_L, value);
    reg_read(ADDR_SHADOW_RS, value);
    reg_read(ADDR_POST_COUNT, value);
    reg_read(ADDR_DROP_COUNT, value);
    if (after_power_on && value !== 0) fail($sformatf("DROP_COUNT reads %0d after reset", value));
    reg_read(ADDR_TRIGGER, value);
    if (after_power_on && value !== 0) fail($sformatf("TRIGGER reads 0x%08h after reset", value));
    reg_read(ADDR_STATUS, value);
    if (after_power_on && value !== 32'h1) fail($sformatf("STATUS reads 0x%08h after reset, expected 0x00000001", value));
  endtask

  // COMMANDS
  task automatic set_shadow(int length, bit run, int recip, int shift);
    int r, s;
    timebase(length, r, s);
    if (recip >= 0) r = recip;
    if (shift >= 0) s = shift;
    write_ok(ADDR_SHADOW_L, 32'(length));
    write_ok(ADDR_SHADOW_RS, {run, 2'b00, 5'(s), 6'b000000, 18'(r)});
  endtask

  task automatic commit_now();
    write_ok(ADDR_COMMAND, CMD_COMMIT);
  endtask

  task automatic set_rate(int length, bit run, int recip = -1, int shift = -1);
    wait_status(ST_COMMIT_BUSY, 0, 4000, "COMMIT_BUSY before a new setting");
    set_shadow(length, run, recip, shift);
    commit_now();
  endtask

  // Waits until every commit sent has been seen loaded in a marker.
  task automatic wait_loaded(longint timeout_vectors);
    longint start = vector_now();
    real started = $realtime;
    while (commits.size() > 0) begin
      @(negedge acq_clk);
      if ($realtime - started > real'(timeout_vectors) * acq_period_ns) begin
        fail($sformatf("no marker for a commit sent at vector %0d (settings L %0d) within %0d vectors",
                       commits[0].lo, commits[0].length, timeout_vectors));
        commits.delete();
        return;
      end
    end
    if (vector_now() < start) return;
  endtask

  task automatic arm_ring(int post);
    wait_status(ST_ARM_BUSY, 0, 400, "ARM_BUSY before an ARM");
    if (!m_post_known || m_post != 32'(post)) write_ok(ADDR_POST_COUNT, 32'(post));
    write_ok(ADDR_COMMAND, CMD_ARM);
  endtask

  task automatic wait_acq(int cycles);
    repeat (cycles) @(negedge acq_clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic wait_vector(longint target);
    real started = $realtime;
    while (vector_now() < target) begin
      @(negedge acq_clk);
      if ($realtime - started > 2.0e7) begin
        fail($sformatf("vector %0d never reached", target));
        return;
      end
    end
  endtask
