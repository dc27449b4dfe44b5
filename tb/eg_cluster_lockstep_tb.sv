// Lockstep of eg_cluster against the release reference ref_eg_cluster under seeded random stimulus

`timescale 1ns / 1ps

module eg_cluster_lockstep_tb;

  import eg_cluster_pkg::*;

  localparam int TOWER_BITS = TOWER_WIDTH * NUM_ETA;
  localparam int EXTENDED = NUM_ETA + 4;
  localparam int MAX_MISMATCHES = 8;
  localparam logic [TOWER_WIDTH-1:0] SATURATED = '1;

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_CONFIG = 10'h008;
  localparam logic [9:0] ADDR_CAL = 10'h100;
  localparam logic [9:0] ADDR_THR = 10'h200;

  // Inputs shared by both designs
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [TOWER_BITS-1:0] tower_data;
  logic tower_valid;
  logic tower_first;
  logic [HALO_WIDTH-1:0] halo_lo_in;
  logic [HALO_WIDTH-1:0] halo_hi_in;
  logic psel;
  logic penable;
  logic pwrite;
  logic [APB_ADDR_WIDTH-1:0] paddr;
  logic [APB_DATA_WIDTH-1:0] pwdata;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;

  // Outputs of the design under test and of the reference
  logic [HALO_WIDTH-1:0] halo_lo_out;
  logic [HALO_WIDTH-1:0] halo_hi_out;
  logic [CAND_WIDTH*NUM_SLOTS-1:0] cand_data;
  logic [NUM_SLOTS-1:0] cand_valid;
  logic [APB_DATA_WIDTH-1:0] prdata;
  logic pready;
  logic pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [HALO_WIDTH-1:0] ref_halo_lo_out;
  logic [HALO_WIDTH-1:0] ref_halo_hi_out;
  logic [CAND_WIDTH*NUM_SLOTS-1:0] ref_cand_data;
  logic [NUM_SLOTS-1:0] ref_cand_valid;
  logic [APB_DATA_WIDTH-1:0] ref_prdata;
  logic ref_pready;
  logic ref_pslverr;
  logic [SCAN_CHAINS-1:0] ref_scan_out;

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

  ref_eg_cluster reference (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tower_data(tower_data),
    .tower_valid(tower_valid),
    .tower_first(tower_first),
    .halo_lo_in(halo_lo_in),
    .halo_hi_in(halo_hi_in),
    .halo_lo_out(ref_halo_lo_out),
    .halo_hi_out(ref_halo_hi_out),
    .cand_data(ref_cand_data),
    .cand_valid(ref_cand_valid),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(ref_prdata),
    .pready(ref_pready),
    .pslverr(ref_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  // Run settings
  int unsigned seed;
  longint cycles;
  realtime clk_half;
  realtime pclk_half;

  // Progress and results
  longint clk_cycle;
  longint pclk_cycle;
  int mismatches;
  string first_mismatch;
  bit stopped;
  bit edges_met;
  realtime clk_edge_time;
  realtime pclk_edge_time;

  // Figures
  longint rows_driven;
  longint rows_taken;
  longint regions;
  longint region_restarts;
  longint candidates;
  longint isolated;
  longint saturated_candidates;
  longint unknown_candidates;
  longint full_rows;
  longint dropped_rows;
  int clk_resets;
  int pclk_resets;
  int both_resets;
  int enables;
  int disables;
  int table_writes;
  int cutoff_writes;
  int refused_writes;
  int status_reads;
  int status_dropped;

  // Requests between the reset drivers and the APB master
  bit both_request;
  bit pclk_reset_seen;

  function automatic bit chance(int unsigned numerator, int unsigned denominator);
    return $urandom_range(denominator - 1) < numerator;
  endfunction

  // Comparison

  function automatic void check(string domain, longint cycle, string port, logic [127:0] tested,
                                logic [127:0] released);
    if (tested === released) return;
    mismatches++;
    if (mismatches == 1) first_mismatch = $sformatf("%s cycle %0d %s", domain, cycle, port);
    if (mismatches <= MAX_MISMATCHES) begin
      $display("MISMATCH %s cycle %0d at %0t: %s design 0x%0h reference 0x%0h", domain, cycle,
               $realtime, port, tested, released);
    end
  endfunction

  function automatic void compare(string domain, longint cycle);
    if (stopped) return;
    check(domain, cycle, "halo_lo_out", 128'(halo_lo_out), 128'(ref_halo_lo_out));
    check(domain, cycle, "halo_hi_out", 128'(halo_hi_out), 128'(ref_halo_hi_out));
    check(domain, cycle, "cand_valid", 128'(cand_valid), 128'(ref_cand_valid));
    for (int s = 0; s < NUM_SLOTS; s++) begin
      check(domain, cycle, $sformatf("cand_data[%0d]", s), 128'(cand_data[CAND_WIDTH*s +: CAND_WIDTH]),
            128'(ref_cand_data[CAND_WIDTH*s +: CAND_WIDTH]));
    end
    check(domain, cycle, "prdata", 128'(prdata), 128'(ref_prdata));
    check(domain, cycle, "pready", 128'(pready), 128'(ref_pready));
    check(domain, cycle, "pslverr", 128'(pslverr), 128'(ref_pslverr));
    check(domain, cycle, "scan_out", 128'(scan_out), 128'(ref_scan_out));
    if (mismatches >= MAX_MISMATCHES) finish_run();
  endfunction

  always @(negedge clk) compare("clk", clk_cycle);
  always @(negedge pclk) compare("pclk", pclk_cycle);

  // The two clocks must never share an edge, or the crossings could resolve differently
  always @(clk) begin
    if ($realtime > 0 && $realtime == pclk_edge_time) edges_met = 1'b1;
    clk_edge_time = $realtime;
  end

  always @(pclk) begin
    if ($realtime > 0 && $realtime == clk_edge_time) edges_met = 1'b1;
    pclk_edge_time = $realtime;
  end

  // Figures, from the design under test
  always @(posedge clk) begin
    clk_cycle++;
    if (dut.u_row_pipeline.taken === 1'b1) rows_taken++;
    if (dut.row_dropped === 1'b1) dropped_rows++;
  end

  always @(posedge pclk) pclk_cycle++;

  always @(negedge clk) begin
    if (cand_valid === 4'b1111) full_rows++;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (cand_valid[s] === 1'b1) begin
        candidates++;
        if ($isunknown(cand_data[CAND_WIDTH*s +: CAND_WIDTH])) unknown_candidates++;
        if (cand_data[CAND_WIDTH*s + CAND_ISOLATED_BIT] === 1'b1) isolated++;
        if (cand_data[CAND_WIDTH*s + CAND_ENERGY_LSB +: ENERGY_WIDTH] === 12'hFFF) saturated_candidates++;
      end
    end
  end

  // Start
  initial begin
    real period_ns;
    real pclk_ns;
    seed = 1;
    cycles = 100000;
    period_ns = 0.0;
    pclk_ns = 0.0;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    tower_valid = 1'b0;
    tower_first = 1'b0;
    tower_data = '0;
    halo_lo_in = '0;
    halo_hi_in = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    first_mismatch = "";
    clk_edge_time = -1.0;
    pclk_edge_time = -2.0;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    if (period_ns <= 0.0 || pclk_ns <= 0.0) begin
      fail_setup("needs +period_ns and +pclk_ns");
    end else if (pclk_ns <= 2.0 * period_ns) begin
      fail_setup($sformatf("pclk at %0.3f ns is not slower than twice clk at %0.3f ns", pclk_ns, period_ns));
    end else if (cycles < 1) begin
      fail_setup("+cycles must be positive");
    end else begin
      clk_half = period_ns / 2.0;
      pclk_half = pclk_ns / 2.0;
      $display("lockstep: NUM_ETA %0d, seed %0d, %0d clk cycles, clk %0.3f ns, pclk %0.3f ns", NUM_ETA,
               seed, cycles, period_ns, pclk_ns);
      fork
        clock_clk();
        clock_pclk();
        drive_rows();
        drive_clk_resets();
        drive_pclk_resets();
        software();
      join_none
      repeat (cycles) @(negedge clk);
      #(clk_half / 2.0);
      finish_run();
    end
  end

  function automatic void fail_setup(string reason);
    stopped = 1'b1;
    $display("LOCKSTEP FAIL: %s", reason);
    $finish;
  endfunction

  // Clocks. pclk starts a quarter clk period and 7 ps late, which keeps its edges off the clk
  // edges at every period pair in use (at 0.8 and 5.0 ns a quarter period alone meets them).
  task automatic clock_clk();
    forever begin
      #(clk_half);
      clk = !clk;
    end
  endtask

  task automatic clock_pclk();
    #(clk_half / 2.0 + 0.007);
    forever begin
      #(pclk_half);
      pclk = !pclk;
    end
  endtask

  // Tower rows

  // Styles of a region, so that maxima come sparse, dense, tied and saturated
  typedef enum int {UNIFORM, LOW, COMB, SPARSE, PLATEAU, HOT, STYLES} style_t;

  typedef struct {
    style_t style;
    int row_spacing;
    int row_offset;
    int column_spacing;
    int column_offset;
    int level_low;
    int level_high;
  } shape_t;

  function automatic shape_t new_shape();
    shape_t shape;
    shape.style = style_t'($urandom_range(STYLES - 1));
    shape.row_spacing = $urandom_range(4, 2);
    shape.row_offset = $urandom_range(3);
    shape.column_spacing = $urandom_range(4, 2);
    shape.column_offset = $urandom_range(3);
    shape.level_low = $urandom_range(600);
    shape.level_high = shape.level_low + $urandom_range(4, 0);
    return shape;
  endfunction

  function automatic logic [TOWER_WIDTH-1:0] tower(shape_t shape, int row, int column);
    int value;
    bit spike;
    case (shape.style)
      UNIFORM: value = $urandom_range(1023);
      LOW: value = $urandom_range(15);
      COMB: begin
        spike = (row + shape.row_offset) % shape.row_spacing == 0
                && (column + shape.column_offset + row) % shape.column_spacing == 0;
        if (spike) value = chance(1, 10) ? 1023 : $urandom_range(1023, 100);
        else value = $urandom_range(7);
      end
      SPARSE: value = chance(1, 10) ? $urandom_range(1023, 64) : $urandom_range(31);
      PLATEAU: value = chance(1, 2) ? shape.level_low : shape.level_high;
      default: value = chance(1, 12) ? 1023 : $urandom_range(1023);
    endcase
    if (chance(1, 256)) value = 1023;
    return TOWER_WIDTH'(value);
  endfunction

  // Gaps after a row: none in a burst region, else mostly short with some long idles
  function automatic int new_gap(bit burst);
    int draw;
    if (burst) return 0;
    draw = $urandom_range(99);
    if (draw < 55) return 0;
    if (draw < 78) return 1;
    if (draw < 93) return $urandom_range(5, 2);
    if (draw < 99) return $urandom_range(20, 6);
    return $urandom_range(200, 21);
  endfunction

  task automatic drive_rows();
    shape_t shape;
    int region_row;
    int region_length;
    int gap;
    int row;
    bit burst;
    bit valid;
    bit first;
    logic [TOWER_WIDTH-1:0] extended [0:EXTENDED-1];
    logic [HALO_WIDTH-1:0] halo_lo_queue [0:1];
    logic [HALO_WIDTH-1:0] halo_hi_queue [0:1];

    process::self().srandom(seed * 8 + 1);
    shape = new_shape();
    region_row = -1;
    region_length = 0;
    gap = $urandom_range(20, 4);
    row = 0;
    burst = 1'b0;
    for (int q = 0; q < 2; q++) begin
      halo_lo_queue[q] = HALO_WIDTH'($urandom);
      halo_hi_queue[q] = HALO_WIDTH'($urandom);
    end

    forever begin
      @(negedge clk);
      if (stopped) return;

      // Halo towers of the row two cycles back
      halo_lo_in = halo_lo_queue[1];
      halo_hi_in = halo_hi_queue[1];
      halo_lo_queue[1] = halo_lo_queue[0];
      halo_hi_queue[1] = halo_hi_queue[0];

      valid = 1'b0;
      first = 1'b0;
      if (gap > 0) begin
        gap--;
        first = chance(1, 8);
        row++;
      end else begin
        // Next region, short of 24 rows at times so that tower_first restarts it
        if (region_row < 0 && !chance(1, 12)) begin
          shape = new_shape();
          burst = chance(1, 2);
          region_length = chance(1, 6) ? $urandom_range(23, 1) : NUM_ROWS;
          if (region_length < NUM_ROWS) region_restarts++;
          region_row = 0;
          regions++;
        end
        valid = 1'b1;
        first = region_row == 0;
        if (region_row >= 0) begin
          row = region_row;
          region_row++;
          if (region_row >= region_length) region_row = -1;
        end else begin
          row++;
        end
        gap = new_gap(burst);
        rows_driven++;
      end

      for (int c = 0; c < EXTENDED; c++) extended[c] = tower(shape, row, c);
      tower_valid = valid;
      tower_first = first;
      for (int c = 0; c < NUM_ETA; c++) tower_data[TOWER_WIDTH*c +: TOWER_WIDTH] = extended[c + 2];
      halo_lo_queue[0] = {extended[1], extended[0]};
      halo_hi_queue[0] = {extended[NUM_ETA + 3], extended[NUM_ETA + 2]};
      scan_in = SCAN_CHAINS'($urandom);
    end
  endtask

  // Resets. Each is held for at least four cycles of its own clock, which the synchronizers
  // need, and a third of the clk resets take the pclk reset with them.
  task automatic drive_clk_resets();
    process::self().srandom(seed * 8 + 2);
    repeat ($urandom_range(12, 4)) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      repeat ($urandom_range(12000, 1000)) @(negedge clk);
      if (stopped) return;
      if (chance(1, 3)) begin
        both_request = 1'b1;
        both_resets++;
      end else begin
        clk_resets++;
      end
      rst_n = 1'b0;
      repeat ($urandom_range(40, 4)) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task automatic drive_pclk_resets();
    int wait_cycles;
    process::self().srandom(seed * 8 + 3);
    repeat ($urandom_range(8, 4)) @(negedge pclk);
    presetn = 1'b1;
    wait_cycles = $urandom_range(8000, 1500);
    forever begin
      @(negedge pclk);
      if (stopped) return;
      if (both_request || wait_cycles == 0) begin
        if (!both_request) pclk_resets++;
        both_request = 1'b0;
        pclk_reset_seen = 1'b1;
        presetn = 1'b0;
        repeat ($urandom_range(12, 4)) @(negedge pclk);
        presetn = 1'b1;
        wait_cycles = $urandom_range(8000, 1500);
      end else begin
        wait_cycles--;
      end
    end
  endtask

  // APB master

  // One transfer, setup phase from the next falling edge; returns after the access phase's
  // rising edge, so that the next call runs back to back
  task automatic apb(input bit write, input logic [9:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    error = pslverr;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = chance(1, 2);
      paddr = APB_ADDR_WIDTH'($urandom);
      pwdata = $urandom;
    end
  endtask

  task automatic apb_write(logic [9:0] address, logic [31:0] data, output logic error);
    logic [31:0] read_data;
    apb(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_read(logic [9:0] address, output logic [31:0] read_data);
    logic error;
    apb(1'b0, address, 32'(~0), read_data, error);
    if (address == ADDR_STATUS && error === 1'b0) begin
      status_reads++;
      if (read_data[1] === 1'b1) status_dropped++;
    end
  endtask

  function automatic logic [31:0] threshold_entry();
    int draw;
    draw = $urandom_range(2);
    if (draw == 0) return 32'(2048 + $urandom_range(2047));
    if (draw == 1) return 32'($urandom_range(2047));
    return 32'($urandom_range(255));
  endfunction

  // Factors mostly near 256 (C = E), since larger ones clip C at 4095 and hide E
  function automatic logic [31:0] factor_entry();
    int draw;
    draw = $urandom_range(9);
    if (draw < 6) return 32'($urandom_range(300, 1));
    if (draw < 7) return 32'd256;
    if (draw < 8) return 32'(chance(1, 2) ? 0 : 1023);
    return 32'($urandom_range(1023));
  endfunction

  task automatic write_entry(bit threshold, int index);
    logic [31:0] data;
    logic error;
    if (threshold) data = threshold_entry() | (chance(1, 4) ? 32'($urandom) & 32'hFFFF_F000 : 32'h0);
    else data = factor_entry() | (chance(1, 4) ? 32'($urandom) & 32'hFFFF_FC00 : 32'h0);
    apb_write(threshold ? ADDR_THR + 10'(4 * index) : ADDR_CAL + 10'(4 * index), data, error);
    if (error === 1'b0) begin
      table_writes++;
      if (threshold && data[11]) cutoff_writes++;
    end else begin
      refused_writes++;
    end
    idle($urandom_range(2));
  endtask

  // A random access of an enabled or disabled block
  task automatic random_access();
    logic [31:0] read_data;
    logic error;
    int draw;
    draw = $urandom_range(99);
    if (draw < 45) apb_read(ADDR_STATUS, read_data);
    else if (draw < 60) apb_read(ADDR_CAL + 10'(4 * $urandom_range(CAL_DEPTH - 1)), read_data);
    else if (draw < 75) apb_read(ADDR_THR + 10'(4 * $urandom_range(THR_DEPTH - 1)), read_data);
    else if (draw < 80) apb_read(ADDR_CTRL, read_data);
    else if (draw < 84) apb_read(ADDR_CONFIG, read_data);
    else if (draw < 88) apb_read(10'h00C + 10'(4 * $urandom_range(60)), read_data);
    else if (draw < 90) apb_read(10'($urandom), read_data);
    else if (draw < 92) apb_write(chance(1, 2) ? ADDR_STATUS : ADDR_CONFIG, $urandom, error);
    else write_entry(chance(1, 2), $urandom_range(chance(1, 2) ? THR_DEPTH - 1 : CAL_DEPTH - 1));
  endtask

  // Software: stop, wait for STATUS.active to fall, rewrite the tables, enable and run, with
  // resets and short enable pulses in between
  task automatic software();
    logic [31:0] read_data;
    logic error;
    int polls;
    int actions;
    bit all_entries;

    process::self().srandom(seed * 8 + 4);
    all_entries = 1'b1;
    forever begin
      idle($urandom_range(3, 1));
      wait (presetn === 1'b1);
      if (pclk_reset_seen) idle($urandom_range(4, 0));
      pclk_reset_seen = 1'b0;

      // Stop
      apb_write(ADDR_CTRL, 32'h0, error);
      disables++;
      polls = 0;
      do begin
        idle($urandom_range(3));
        apb_read(ADDR_STATUS, read_data);
        polls++;
      end while (read_data[0] !== 1'b0 && polls < 40 && !pclk_reset_seen);
      apb_read(ADDR_STATUS, read_data);

      // Tables, whole at the start, else a few entries
      if (all_entries || chance(1, 8)) begin
        for (int i = 0; i < CAL_DEPTH; i++) write_entry(1'b0, i);
        for (int i = 0; i < THR_DEPTH; i++) write_entry(1'b1, i);
        all_entries = 1'b0;
      end else begin
        repeat ($urandom_range(12)) write_entry(chance(1, 2), $urandom_range(chance(1, 2) ? THR_DEPTH - 1 : CAL_DEPTH - 1));
      end
      repeat ($urandom_range(6)) begin
        random_access();
        idle($urandom_range(3));
      end

      // Run
      idle($urandom_range(40));
      apb_write(ADDR_CTRL, 32'h1, error);
      enables++;
      actions = $urandom_range(400, 20);
      for (int a = 0; a < actions && !pclk_reset_seen; a++) begin
        idle($urandom_range(20));
        if (chance(1, 60)) begin
          apb_write(ADDR_CTRL, 32'h0, error);
          disables++;
          idle($urandom_range(6));
          apb_write(ADDR_CTRL, 32'h1, error);
          enables++;
        end else begin
          random_access();
        end
      end
    end
  endtask

  // End of run
  function automatic void finish_run();
    longint needed;
    string shortfall;
    if (stopped) return;
    stopped = 1'b1;
    needed = cycles / 50;
    shortfall = "";
    if (unknown_candidates > 0) shortfall = $sformatf("%0d valid candidates with unknown bits", unknown_candidates);
    else if (candidates < needed) shortfall = $sformatf("%0d candidates, fewer than %0d", candidates, needed);
    else if (rows_taken < cycles / 10) shortfall = $sformatf("%0d rows taken, fewer than %0d", rows_taken, cycles / 10);
    else if (cycles >= 20000 && dropped_rows == 0) shortfall = "no row dropped a maximum";
    else if (cycles >= 20000 && saturated_candidates == 0) shortfall = "no candidate at 4095";
    else if (cycles >= 20000 && (isolated == 0 || isolated == candidates)) shortfall = "the isolation bit never changed";

    $display("lockstep: %0d clk and %0d pclk cycles compared", clk_cycle, pclk_cycle);
    $display("lockstep: rows %0d driven, %0d taken, %0d regions, %0d cut short", rows_driven, rows_taken, regions,
             region_restarts);
    $display("lockstep: candidates %0d, %0d isolated, %0d at 4095, %0d rows with four, %0d rows dropped",
             candidates, isolated, saturated_candidates, full_rows, dropped_rows);
    $display("lockstep: resets %0d clk alone, %0d pclk alone, %0d both; %0d enables, %0d disables", clk_resets,
             pclk_resets, both_resets, enables, disables);
    $display("lockstep: table writes %0d accepted (%0d with THR bit 11), %0d refused; STATUS %0d reads, %0d dropped",
             table_writes, cutoff_writes, refused_writes, status_reads, status_dropped);

    if (mismatches > 0) begin
      $display("LOCKSTEP FAIL: %0d mismatches, the first at %s", mismatches, first_mismatch);
    end else if (edges_met) begin
      $display("LOCKSTEP FAIL: clk and pclk edges met");
    end else if (shortfall != "") begin
      $display("LOCKSTEP FAIL: weak run, %s", shortfall);
    end else begin
      $display("LOCKSTEP PASS: %0d clk cycles, %0d rows, %0d candidates, %0d dropped rows, 0 mismatches", clk_cycle,
               rows_taken, candidates, dropped_rows);
    end
    $finish;
  endfunction

endmodule
