// Forces on internal nets of the SEU-tolerant derivative: the shared write strobe, UPSETS and the
// reset synchronizer copies

`timescale 1ns / 1ps

module eg_cluster_seu_force_tb;

  import eg_cluster_pkg::*;

  localparam realtime CLK_HALF = 3.0;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_OFFSET = 1.5;
  localparam int SCRUB_ROUND = 64;
  localparam int MAX_ERRORS = 8;

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] CONFIG = 10'h008;
  localparam logic [9:0] UPSETS = 10'h00C;
  localparam logic [9:0] INJECT = 10'h010;
  localparam logic [9:0] CAL = 10'h100;
  localparam logic [9:0] THR = 10'h200;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [10*NUM_ETA-1:0] tower_data;
  logic tower_valid;
  logic tower_first;
  logic [19:0] halo_lo_in;
  logic [19:0] halo_hi_in;
  logic [19:0] halo_lo_out;
  logic [19:0] halo_hi_out;
  logic [91:0] cand_data;
  logic [3:0] cand_valid;
  logic psel;
  logic penable;
  logic pwrite;
  logic [9:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  eg_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tower_data(tower_data),
    .tower_valid(tower_valid),
    .tower_first(tower_first),
    .halo_lo_in(halo_lo_in),
    .halo_hi_in(halo_hi_in),
    .halo_lo_out(halo_lo_out),
    .halo_hi_out(halo_hi_out),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  int checks;
  int max_errors = MAX_ERRORS;
  logic [9:0] cal_value [0:CAL_DEPTH-1];
  logic [11:0] thr_value [0:THR_DEPTH-1];

  // Clocks, pclk a quarter clk period late so that no edges meet
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = !pclk;
  end

  initial void'($value$plusargs("max_errors=%d", max_errors));

  // Cycle numbers, counted at the rising edges. A pin changed at the falling edge in cycle k is
  // sampled at the edge that ends cycle k.
  int clk_cycle = 0;
  int pclk_cycle = 0;

  always @(posedge clk) clk_cycle++;
  always @(posedge pclk) pclk_cycle++;

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  function automatic void check(string what, logic [31:0] expected, logic [31:0] actual);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("BENCH FAIL %s at %0t: expected 0x%0h actual 0x%0h", what, $realtime, expected, actual);
      if (errors >= max_errors) begin
        $display("BENCH FAIL stopped after %0d mismatches", errors);
        $finish;
      end
    end
  endfunction

  // APB transfers. Inputs change at the falling edge of pclk and act at the next rising edge,
  // so the outputs seen at a falling edge belong to the cycle that the inputs driven there end.

  task automatic idle(int cycles = 1);
    repeat (cycles) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = '0;
      pwdata = '0;
    end
  endtask

  task automatic setup(logic write, logic [9:0] address, logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
  endtask

  task automatic access(output logic error, output logic [31:0] data);
    @(negedge pclk);
    penable = 1'b1;
    error = pslverr;
    data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic write(logic [9:0] address, logic [31:0] data, logic error_expected = 1'b0);
    logic error;
    logic [31:0] read_data;
    setup(1'b1, address, data);
    access(error, read_data);
    check($sformatf("pslverr of the write to 0x%03h", address), 32'(error_expected), 32'(error));
  endtask

  task automatic read(logic [9:0] address, output logic [31:0] data);
    logic error;
    setup(1'b0, address, '0);
    access(error, data);
    check($sformatf("pslverr of the read of 0x%03h", address), 0, 32'(error));
  endtask

  task automatic expect_read(string what, logic [9:0] address, logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    check(what, expected, data);
  endtask

  task automatic inject(int table_select, int entry, int bit_index, int copy);
    write(INJECT, 32'(entry) | 32'(bit_index) << 8 | 32'(copy) << 12 | 32'(table_select) << 16);
  endtask

  // The forced strobe covers the access phase of the next transfer, from after the setup edge
  // to after the edge that ends the access phase
  task automatic forced_write(logic [9:0] address, logic [31:0] data, logic error_expected);
    logic error;
    logic [31:0] read_data;
    setup(1'b1, address, data);
    @(negedge pclk);
    penable = 1'b1;
    error = pslverr;
    force dut.u_apb.write_accepted = 1'b1;
    @(negedge pclk);
    release dut.u_apb.write_accepted;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    check($sformatf("pslverr of the forced write to 0x%03h", address), 32'(error_expected), 32'(error));
  endtask

  task automatic wait_active(logic level);
    logic [31:0] status;
    for (int tries = 0; tries < 8; tries++) begin
      read(STATUS, status);
      if (status[0] === level) return;
    end
    check("STATUS.active", 32'(level), 32'(status[0]));
  endtask

  task automatic check_tables(string when);
    for (int e = 0; e < CAL_DEPTH; e++) expect_read($sformatf("CAL[%0d] %s", e, when), CAL + 10'(4 * e), 32'(cal_value[e]));
    for (int e = 0; e < THR_DEPTH; e++) expect_read($sformatf("THR[%0d] %s", e, when), THR + 10'(4 * e), 32'(thr_value[e]));
  endtask

  // UPSETS set by force between two edges; the register keeps the value once released
  logic [15:0] deposit_value;

  task automatic deposit_upsets(logic [15:0] value);
    @(negedge pclk);
    deposit_value = value;
    force dut.u_apb.upsets = deposit_value;
    #1;
    release dut.u_apb.upsets;
  endtask

  // One copy of a protected register set by force between two edges
  logic deposit_bit;
  logic [5:0] deposit_index;

  task automatic deposit_ctrl(int copy, logic value);
    @(negedge pclk);
    deposit_bit = value;
    case (copy)
      0: force dut.u_tables.g_copy[0].u_copy.ctrl_enable = deposit_bit;
      1: force dut.u_tables.g_copy[1].u_copy.ctrl_enable = deposit_bit;
      default: force dut.u_tables.g_copy[2].u_copy.ctrl_enable = deposit_bit;
    endcase
    #1;
    case (copy)
      0: release dut.u_tables.g_copy[0].u_copy.ctrl_enable;
      1: release dut.u_tables.g_copy[1].u_copy.ctrl_enable;
      default: release dut.u_tables.g_copy[2].u_copy.ctrl_enable;
    endcase
  endtask

  task automatic deposit_scrub_index(int copy, logic [5:0] value);
    @(negedge pclk);
    deposit_index = value;
    case (copy)
      0: force dut.u_tables.g_copy[0].u_copy.scrub_index = deposit_index;
      1: force dut.u_tables.g_copy[1].u_copy.scrub_index = deposit_index;
      default: force dut.u_tables.g_copy[2].u_copy.scrub_index = deposit_index;
    endcase
    #1;
    case (copy)
      0: release dut.u_tables.g_copy[0].u_copy.scrub_index;
      1: release dut.u_tables.g_copy[1].u_copy.scrub_index;
      default: release dut.u_tables.g_copy[2].u_copy.scrub_index;
    endcase
  endtask

  function automatic logic [2:0] ctrl_copies();
    return {dut.u_tables.g_copy[2].u_copy.ctrl_enable, dut.u_tables.g_copy[1].u_copy.ctrl_enable,
            dut.u_tables.g_copy[0].u_copy.ctrl_enable};
  endfunction

  function automatic logic [17:0] index_copies();
    return {dut.u_tables.g_copy[2].u_copy.scrub_index, dut.u_tables.g_copy[1].u_copy.scrub_index,
            dut.u_tables.g_copy[0].u_copy.scrub_index};
  endfunction

  function automatic logic [9:0] cal_copy(int copy, int entry);
    case (copy)
      0: return dut.u_tables.g_copy[0].u_copy.cal_entries[entry];
      1: return dut.u_tables.g_copy[1].u_copy.cal_entries[entry];
      default: return dut.u_tables.g_copy[2].u_copy.cal_entries[entry];
    endcase
  endfunction

  task automatic check_cal_copies(string what, int entry, logic [9:0] expected [3]);
    for (int copy = 0; copy < 3; copy++) begin
      check($sformatf("CAL[%0d] copy %0d %s", entry, copy, what), 32'(expected[copy]), 32'(cal_copy(copy, entry)));
    end
  endtask

  // Reset synchronizer inputs of single copies held by force. The held level follows
  // pclk_hold or clk_hold, so one force serves both directions.
  logic [2:0] pclk_hold;
  logic [2:0] clk_hold;

  task automatic hold_pclk_reset(int copy, logic level);
    pclk_hold[copy] = level;
    case (copy)
      0: force dut.u_control.g_copy[0].u_pclk_reset_sync.rst_n = pclk_hold[0];
      1: force dut.u_control.g_copy[1].u_pclk_reset_sync.rst_n = pclk_hold[1];
      default: force dut.u_control.g_copy[2].u_pclk_reset_sync.rst_n = pclk_hold[2];
    endcase
  endtask

  task automatic free_pclk_reset(int copy);
    case (copy)
      0: release dut.u_control.g_copy[0].u_pclk_reset_sync.rst_n;
      1: release dut.u_control.g_copy[1].u_pclk_reset_sync.rst_n;
      default: release dut.u_control.g_copy[2].u_pclk_reset_sync.rst_n;
    endcase
  endtask

  task automatic hold_clk_reset(int copy, logic level);
    clk_hold[copy] = level;
    case (copy)
      0: force dut.u_control.g_copy[0].u_clk_reset_sync.rst_n = clk_hold[0];
      1: force dut.u_control.g_copy[1].u_clk_reset_sync.rst_n = clk_hold[1];
      default: force dut.u_control.g_copy[2].u_clk_reset_sync.rst_n = clk_hold[2];
    endcase
  endtask

  task automatic free_clk_reset(int copy);
    case (copy)
      0: release dut.u_control.g_copy[0].u_clk_reset_sync.rst_n;
      1: release dut.u_control.g_copy[1].u_clk_reset_sync.rst_n;
      default: release dut.u_control.g_copy[2].u_clk_reset_sync.rst_n;
    endcase
  endtask

  function automatic logic [2:0] pclk_reset_inputs();
    return {dut.u_control.g_copy[2].u_pclk_reset_sync.rst_n, dut.u_control.g_copy[1].u_pclk_reset_sync.rst_n,
            dut.u_control.g_copy[0].u_pclk_reset_sync.rst_n};
  endfunction

  function automatic logic [2:0] clk_reset_inputs();
    return {dut.u_control.g_copy[2].u_clk_reset_sync.rst_n, dut.u_control.g_copy[1].u_clk_reset_sync.rst_n,
            dut.u_control.g_copy[0].u_clk_reset_sync.rst_n};
  endfunction

  // The cycle that ends at the edge where the second of the three first stages samples the pin
  function automatic int second_sample(int cycle0, int cycle1, int cycle2);
    int low;
    int high;
    low = cycle0 < cycle1 ? cycle0 : cycle1;
    low = low < cycle2 ? low : cycle2;
    high = cycle0 > cycle1 ? cycle0 : cycle1;
    high = high > cycle2 ? high : cycle2;
    return cycle0 + cycle1 + cycle2 - low - high;
  endfunction

  // presetn low for six cycles, then high with the copies in late sampling it one edge after the
  // others. The first transfer is a write with its setup phase in the first cycle with pready at
  // 1, which must be cycle b + 2.
  task automatic pclk_reset_write(string what, logic [2:0] late, logic [9:0] address, logic [31:0] data);
    int rise;
    int b;
    int first_ready;
    logic error;
    logic [31:0] read_data;

    idle();
    presetn = 1'b0;
    idle(6);
    for (int copy = 0; copy < 3; copy++) if (late[copy]) hold_pclk_reset(copy, 1'b0);
    presetn = 1'b1;
    rise = pclk_cycle;
    b = second_sample(rise + int'(late[0]), rise + int'(late[1]), rise + int'(late[2]));
    #1;
    check($sformatf("presetn at the synchronizer inputs, %s", what), 32'(3'(~late)), 32'(pclk_reset_inputs()));

    first_ready = -1;
    for (int cycles = 0; cycles < 8; cycles++) begin
      if (pclk_cycle == rise + 1) for (int copy = 0; copy < 3; copy++) if (late[copy]) free_pclk_reset(copy);
      check($sformatf("pready in cycle b + %0d, %s", pclk_cycle - b, what), 32'(pclk_cycle >= b + 2), 32'(pready));
      if (pready === 1'b1) begin
        first_ready = pclk_cycle;
        break;
      end
      @(negedge pclk);
    end
    for (int copy = 0; copy < 3; copy++) if (late[copy]) free_pclk_reset(copy);
    check($sformatf("first cycle with pready at 1 after b, %s", what), 2, 32'(first_ready - b));
    if (first_ready < 0) return;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    access(error, read_data);
    check($sformatf("pslverr of the first write to 0x%03h, %s", address, what), 0, 32'(error));
  endtask

  // rst_n low for eight clk cycles with CTRL.enable at 1. Copies in early sample the fall one
  // edge before the others, copies in late_fall one edge after, and copies in late_rise sample
  // the rise one edge after the others.
  task automatic clk_reset(string what, logic [2:0] early, logic [2:0] late_fall, logic [2:0] late_rise);
    int fall;
    int rise;
    int a;
    int b;
    int first_reset;
    int first_out;
    int first_active;

    // Fall
    @(negedge clk);
    for (int copy = 0; copy < 3; copy++) if (early[copy]) hold_clk_reset(copy, 1'b0);
    #1;
    check($sformatf("rst_n at the synchronizer inputs a cycle before the fall, %s", what), 32'(3'(~early)),
          32'(clk_reset_inputs()));
    @(negedge clk);
    for (int copy = 0; copy < 3; copy++) if (late_fall[copy]) hold_clk_reset(copy, 1'b1);
    rst_n = 1'b0;
    fall = clk_cycle;
    a = second_sample(fall - int'(early[0]) + int'(late_fall[0]), fall - int'(early[1]) + int'(late_fall[1]),
                      fall - int'(early[2]) + int'(late_fall[2]));
    #1;
    check($sformatf("rst_n at the synchronizer inputs, %s", what), 32'(late_fall), 32'(clk_reset_inputs()));
    check($sformatf("clk_in_reset in the cycle of the fall, %s", what), 0, 32'(dut.clk_in_reset));
    @(negedge clk);
    for (int copy = 0; copy < 3; copy++) if (early[copy] || late_fall[copy]) free_clk_reset(copy);
    first_reset = -1;
    while (clk_cycle < fall + 8) begin
      if (first_reset < 0 && dut.clk_in_reset === 1'b1) first_reset = clk_cycle;
      @(negedge clk);
    end
    check($sformatf("first cycle of clk_in_reset at 1 after a, %s", what), 2, 32'(first_reset - a));

    // Rise
    for (int copy = 0; copy < 3; copy++) if (late_rise[copy]) hold_clk_reset(copy, 1'b0);
    rst_n = 1'b1;
    rise = clk_cycle;
    b = second_sample(rise + int'(late_rise[0]), rise + int'(late_rise[1]), rise + int'(late_rise[2]));
    #1;
    check($sformatf("rst_n at the synchronizer inputs at the rise, %s", what), 32'(3'(~late_rise)),
          32'(clk_reset_inputs()));
    check($sformatf("active before the rise, %s", what), 0, 32'(dut.u_control.active));
    @(negedge clk);
    for (int copy = 0; copy < 3; copy++) if (late_rise[copy]) free_clk_reset(copy);
    first_out = -1;
    first_active = -1;
    while (clk_cycle <= rise + 10) begin
      if (first_out < 0 && dut.clk_in_reset === 1'b0) first_out = clk_cycle;
      if (first_active < 0 && dut.u_control.active === 1'b1) first_active = clk_cycle;
      @(negedge clk);
    end
    check($sformatf("first cycle of clk_in_reset at 0 after b, %s", what), 2, 32'(first_out - b));
    check($sformatf("first cycle of active at 1 after b, %s", what), 5, 32'(first_active - b));
    check($sformatf("active after the rise, %s", what), 1, 32'(dut.u_control.active));
  endtask

  // Idle until the scrub index reads index in the cycle after the next falling edge
  task automatic idle_to_index(int index);
    for (int cycles = 0; cycles < 2 * SCRUB_ROUND; cycles++) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      if (dut.u_tables.g_copy[0].u_copy.scrub_index == 6'(index - 1)) return;
    end
    check("scrub index reached", 32'(index), 32'(dut.u_tables.g_copy[0].u_copy.scrub_index));
  endtask

  initial begin
    logic [31:0] data;
    int entry;
    int copy;
    logic [2:0] late_cases [3];
    string late_names [3];
    logic [9:0] expected_cal [3];
    errors = 0;
    checks = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tower_data = '0;
    tower_valid = 1'b0;
    tower_first = 1'b0;
    halo_lo_in = '0;
    halo_hi_in = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;

    // Both resets, tables, enable
    idle(5);
    rst_n = 1'b1;
    presetn = 1'b1;
    idle(3);
    expect_read("CONFIG", CONFIG, 32'h114);
    for (int e = 0; e < CAL_DEPTH; e++) begin
      cal_value[e] = 10'(37 * e + 200);
      write(CAL + 10'(4 * e), 32'(cal_value[e]));
    end
    for (int e = 0; e < THR_DEPTH; e++) begin
      thr_value[e] = 12'(111 * e + 5);
      write(THR + 10'(4 * e), 32'(thr_value[e]));
    end
    write(CTRL, 1);
    wait_active(1'b1);

    // S1: the strobe forced in the access phase of refused table writes, in an idle burst and
    // in a read changes no copy, so a full scrub round later UPSETS is 0 and read-back unchanged
    forced_write(CAL + 10'(4 * 5), 32'h3FF ^ 32'(cal_value[5]), 1'b1);
    forced_write(THR + 10'(4 * 9), 32'hFFF ^ 32'(thr_value[9]), 1'b1);
    forced_write(CAL + 10'(4 * 63), 0, 1'b1);
    @(negedge pclk);
    force dut.u_apb.write_accepted = 1'b1;
    repeat (8) @(negedge pclk);
    release dut.u_apb.write_accepted;
    setup(1'b0, CAL + 10'(4 * 7), 32'h155);
    @(negedge pclk);
    penable = 1'b1;
    check("CAL[7] read with the strobe forced", 32'(cal_value[7]), prdata);
    force dut.u_apb.write_accepted = 1'b1;
    @(negedge pclk);
    release dut.u_apb.write_accepted;
    psel = 1'b0;
    penable = 1'b0;
    idle(SCRUB_ROUND + 4);
    expect_read("UPSETS after the forced strobes", UPSETS, 0);
    expect_read("STATUS after the forced strobes", STATUS, 32'b001);
    check_tables("after the forced strobes");

    // The same force reaches the copies once CTRL.enable is 0: a write refused only because
    // STATUS.active still reads 1 lands in all three copies
    write(CTRL, 0);
    forced_write(CAL + 10'(4 * 5), 32'h2AA, 1'b1);
    cal_value[5] = 10'h2AA;
    wait_active(1'b0);
    expect_read("CAL[5] written under the forced strobe", CAL + 10'(4 * 5), 32'h2AA);
    write(CTRL, 1);
    wait_active(1'b1);
    idle(SCRUB_ROUND + 4);
    expect_read("UPSETS after the forced write", UPSETS, 0);
    check_tables("after the forced write");

    // A single copy of CTRL.enable or of the scrub index upset by force takes the vote again at
    // the next edge, and a single stage 1 of the enable synchronizer held at 0 leaves active at 1.
    // Two copies held at 0 make active fall, which shows that the force reaches them. A copy
    // whose index is 17 off for one visit skips that visit and writes nothing, and the visit
    // counts nothing while the three indices differ, so the index upsets leave UPSETS at 0 and
    // every entry as written.
    for (int copy = 0; copy < 3; copy++) begin
      deposit_ctrl(copy, 1'b0);
      check($sformatf("CTRL copies with copy %0d upset", copy), 32'(3'b111 & ~(3'b001 << copy)), 32'(ctrl_copies()));
      @(negedge pclk);
      check($sformatf("CTRL copies after copy %0d reloads", copy), 32'b111, 32'(ctrl_copies()));
      deposit_scrub_index(copy, index_copies()[6 * ((copy + 1) % 3) +: 6] + 6'd17);
      @(negedge pclk);
      check($sformatf("scrub index copies after copy %0d reloads", copy), 32'({3{index_copies()[5:0]}}),
            32'(index_copies()));
    end
    expect_read("CTRL after its upsets", CTRL, 1);
    @(negedge clk);
    force dut.u_control.g_copy[1].u_enable_sync.stage1 = 1'b0;
    repeat (20) begin
      @(negedge clk);
      check("active with one enable synchronizer copy held at 0", 1, 32'(dut.u_control.active));
    end
    force dut.u_control.g_copy[2].u_enable_sync.stage1 = 1'b0;
    repeat (2) @(negedge clk);
    check("active with two enable synchronizer copies held at 0", 0, 32'(dut.u_control.active));
    release dut.u_control.g_copy[1].u_enable_sync.stage1;
    release dut.u_control.g_copy[2].u_enable_sync.stage1;
    repeat (3) @(negedge clk);
    check("active after the synchronizer copies reload", 1, 32'(dut.u_control.active));
    idle(SCRUB_ROUND + 4);
    expect_read("UPSETS after the control upsets", UPSETS, 0);
    check_tables("after the control upsets");
    write(UPSETS, 0);

    // UPSETS saturates at 0xFFFF, also from two counts in one visit, and a write clears it
    deposit_upsets(16'hFFFC);
    expect_read("UPSETS deposited", UPSETS, 32'hFFFC);
    inject(0, 12, 3, 0);
    inject(1, 20, 7, 2);
    idle(SCRUB_ROUND + 4);
    expect_read("UPSETS after two upsets", UPSETS, 32'hFFFE);
    entry = (int'(dut.u_tables.g_copy[0].u_copy.scrub_index) + 12) % CAL_DEPTH;
    inject(0, entry, 9, 1);
    inject(1, entry % THR_DEPTH, 11, 0);
    idle(SCRUB_ROUND / 2);
    expect_read("UPSETS after two upsets in one visit at 0xFFFE", UPSETS, 32'hFFFF);
    expect_read("STATUS.corrected", STATUS, 32'b101);
    inject(0, 40, 0, 2);
    inject(0, 41, 1, 1);
    inject(1, 2, 11, 1);
    idle(SCRUB_ROUND + 4);
    expect_read("UPSETS held at 0xFFFF", UPSETS, 32'hFFFF);
    write(UPSETS, 32'hFFFF_FFFF);
    expect_read("UPSETS cleared", UPSETS, 0);
    write(STATUS, 32'h4);
    expect_read("STATUS.corrected cleared", STATUS, 32'b001);

    // A clear at 0xFFFF in the edge of a counting visit leaves that count
    deposit_upsets(16'hFFFF);
    entry = (int'(dut.u_tables.g_copy[0].u_copy.scrub_index) + 20) % CAL_DEPTH;
    inject(0, entry, 4, 2);
    idle_to_index(entry - 1);
    write(UPSETS, 0);
    expect_read("UPSETS cleared in the edge of a count", UPSETS, 1);
    check_tables("at the end");

    // Reset releases in which one or two copies' synchronizers sample presetn a pclk edge after
    // the others. The first transfer, a CTRL write of 1 in the first cycle with pready at 1,
    // must load all three copies, and the copies must agree with no upset counted.
    late_cases = '{3'b100, 3'b110, 3'b001};
    late_names = '{"copy 2 late", "copies 1 and 2 late", "copy 0 late"};
    write(CTRL, 0);
    wait_active(1'b0);
    cal_value[5] = 10'h0AA;
    write(CAL + 10'(4 * 5), 32'(cal_value[5]));
    for (int i = 0; i < 3; i++) begin
      pclk_reset_write(late_names[i], late_cases[i], CTRL, 1);
      check($sformatf("CTRL copies after the first write, %s", late_names[i]), 32'b111, 32'(ctrl_copies()));
      expect_read($sformatf("CTRL after the first write, %s", late_names[i]), CTRL, 1);
      wait_active(1'b1);
      idle(SCRUB_ROUND + 4);
      expect_read($sformatf("UPSETS after the first write, %s", late_names[i]), UPSETS, 0);
      expect_read($sformatf("STATUS after the first write, %s", late_names[i]), STATUS, 32'b001);
    end

    // The first transfer a table write, which must land in all three copies
    for (int i = 0; i < 2; i++) begin
      write(CTRL, 0);
      wait_active(1'b0);
      write(CAL + 10'(4 * 5), 32'h0AA);
      expected_cal = '{10'h0AA, 10'h0AA, 10'h0AA};
      check_cal_copies($sformatf("before the reset, %s", late_names[i]), 5, expected_cal);
      pclk_reset_write(late_names[i], late_cases[i], CAL + 10'(4 * 5), 32'h155);
      cal_value[5] = 10'h155;
      expected_cal = '{10'h155, 10'h155, 10'h155};
      check_cal_copies($sformatf("after the first write, %s", late_names[i]), 5, expected_cal);
      expect_read($sformatf("CAL[5] after the first write, %s", late_names[i]), CAL + 10'(4 * 5), 32'h155);
      write(CTRL, 1);
      wait_active(1'b1);
      idle(SCRUB_ROUND + 4);
      expect_read($sformatf("UPSETS after the first table write, %s", late_names[i]), UPSETS, 0);
      expect_read($sformatf("STATUS after the first table write, %s", late_names[i]), STATUS, 32'b001);
    end
    write(CTRL, 0);
    wait_active(1'b0);

    // The first transfer an injection into a late copy, which must flip that copy alone. The
    // entry is written again afterwards, since the block is disabled and nothing scrubs it.
    for (int i = 0; i < 2; i++) begin
      copy = i == 0 ? 2 : 1;
      write(CAL + 10'(4 * 5), 32'h155);
      pclk_reset_write(late_names[i], late_cases[i], INJECT, 32'(5) | 32'(3) << 8 | 32'(copy) << 12);
      idle(2);
      expected_cal = '{10'h155, 10'h155, 10'h155};
      expected_cal[copy] = 10'h15D;
      check_cal_copies($sformatf("after the first write injecting into copy %0d, %s", copy, late_names[i]), 5,
                       expected_cal);
      write(CAL + 10'(4 * 5), 32'h155);
      expected_cal = '{10'h155, 10'h155, 10'h155};
      check_cal_copies($sformatf("written again after the injection, %s", late_names[i]), 5, expected_cal);
    end

    // clk reset alone with CTRL.enable at 1, the copies' synchronizers a clk edge apart at the
    // fall and at the rise
    write(CTRL, 1);
    wait_active(1'b1);
    clk_reset("copy 0 early at the fall and copy 2 late at the rise", 3'b001, 3'b000, 3'b100);
    clk_reset("copy 0 late at the fall and copies 1 and 2 late at the rise", 3'b000, 3'b001, 3'b110);
    clk_reset("copy 0 late at the rise", 3'b000, 3'b000, 3'b001);
    check("CTRL copies after the clk resets", 32'b111, 32'(ctrl_copies()));
    expect_read("CTRL after the clk resets", CTRL, 1);
    wait_active(1'b1);
    idle(SCRUB_ROUND + 4);
    expect_read("UPSETS after the clk resets", UPSETS, 0);
    expect_read("STATUS after the clk resets", STATUS, 32'b001);
    check_tables("after the reset releases");

    write(CTRL, 0);
    idle(4);
    $display("%0d checks", checks);
    if (errors > 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
