// One copy of the protected pclk state: CTRL.enable, the calibration and threshold tables,
// the registered write decodes, the injection registers and the scrub index. CTRL.enable and
// the scrub index reload from this copy's own vote of the three copies every cycle. While the
// vote of CTRL.enable is 1, the scrubber reads one entry of each table through this copy's own
// multiplexers, votes the three copies' reads and rewrites this copy's entry where it differs.

module eg_seu_copy
  import eg_cluster_pkg::*;
#(
  parameter int COPY = 0
) (
  input  logic                                      pclk,
  input  logic                                      scan_en,
  input  logic [2:0]                                reset_copies,

  input  logic                                      ctrl_setup,
  input  logic                                      cal_setup,
  input  logic                                      thr_setup,
  input  logic                                      inject_setup,
  input  logic [CAL_INDEX_WIDTH-1:0]                setup_index,
  input  logic                                      write_strobe,
  input  logic [APB_DATA_WIDTH-1:0]                 pwdata,

  input  logic [2:0]                                ctrl_copies,
  input  logic [2:0][CAL_INDEX_WIDTH-1:0]           index_copies,
  input  logic [2:0][FACTOR_WIDTH-1:0]              cal_scrub_copies,
  input  logic [2:0][THRESHOLD_WIDTH-1:0]           thr_scrub_copies,

  output logic                                      ctrl_enable,
  output logic [CAL_INDEX_WIDTH-1:0]                scrub_index,
  output logic                                      visit,
  output logic [FACTOR_WIDTH-1:0]                   cal_scrub,
  output logic [THRESHOLD_WIDTH-1:0]                thr_scrub,

  output logic [CAL_DEPTH-1:0][FACTOR_WIDTH-1:0]    cal_entries,
  output logic [THR_DEPTH-1:0][THRESHOLD_WIDTH-1:0] thr_entries
);

  localparam int CAL_HALF = FACTOR_WIDTH / 2;
  localparam int THR_HALF = THRESHOLD_WIDTH / 2;

  // Reset state, the vote of the three copies' synchronizers
  logic pclk_in_reset;

  eg_seu_vote #(.WIDTH(1)) u_reset_vote (
    .copy0(reset_copies[0]),
    .copy1(reset_copies[1]),
    .copy2(reset_copies[2]),
    .vote(pclk_in_reset)
  );

  // Setup-phase decodes, so that the selects are 1 only in a write's access phase
  logic                       ctrl_select;
  logic                       cal_select;
  logic                       thr_select;
  logic                       inject_select;
  logic [CAL_INDEX_WIDTH-1:0] write_index;

  always_ff @(posedge pclk) begin
    ctrl_select <= ctrl_setup & !pclk_in_reset;
    cal_select <= cal_setup & !pclk_in_reset;
    thr_select <= thr_setup & !pclk_in_reset;
    inject_select <= inject_setup & !pclk_in_reset;
    write_index <= pclk_in_reset ? '0 : setup_index;
  end

  // CTRL.enable
  logic ctrl_vote;

  eg_seu_vote #(.WIDTH(1)) u_ctrl_vote (
    .copy0(ctrl_copies[0]),
    .copy1(ctrl_copies[1]),
    .copy2(ctrl_copies[2]),
    .vote(ctrl_vote)
  );

  always_ff @(posedge pclk) begin
    if (pclk_in_reset) begin
      ctrl_enable <= 1'b0;
    end
    else if (write_strobe & ctrl_select) begin
      ctrl_enable <= pwdata[0];
    end
    else begin
      ctrl_enable <= ctrl_vote;
    end
  end

  // Injection: entry in bits 5:0, bit in 11:8, copy in 13:12, table in 16
  logic                       inject_load;
  logic                       inject_valid;
  logic                       inject_pending;
  logic [CAL_INDEX_WIDTH-1:0] inject_entry;
  logic [3:0]                 inject_bit;
  logic [1:0]                 inject_copy;
  logic                       inject_table;

  assign inject_load = write_strobe & inject_select;
  assign inject_valid = (pwdata[13:12] != 2'd3)
                      & (pwdata[16] ? (pwdata[11:8] < 4'(THRESHOLD_WIDTH)) & (pwdata[5:0] < 6'(THR_DEPTH))
                                    : (pwdata[11:8] < 4'(FACTOR_WIDTH)));

  always_ff @(posedge pclk) begin
    inject_pending <= inject_load & inject_valid & !pclk_in_reset;
  end

  always_ff @(posedge pclk) begin
    if (pclk_in_reset) begin
      inject_entry <= '0;
      inject_bit <= '0;
      inject_copy <= '0;
      inject_table <= 1'b0;
    end
    else if (inject_load) begin
      inject_entry <= pwdata[5:0];
      inject_bit <= pwdata[11:8];
      inject_copy <= pwdata[13:12];
      inject_table <= pwdata[16];
    end
  end

  // Scrub index, held in the cycle of an injection
  logic [CAL_INDEX_WIDTH-1:0] index_vote;

  eg_seu_vote #(.WIDTH(CAL_INDEX_WIDTH)) u_index_vote (
    .copy0(index_copies[0]),
    .copy1(index_copies[1]),
    .copy2(index_copies[2]),
    .vote(index_vote)
  );

  // A copy whose own index was upset sits on another entry than its vote for one cycle, and
  // would write the visited entry's vote there, so it skips that visit.
  assign visit = ctrl_vote & !inject_pending & (scrub_index == index_vote);

  always_ff @(posedge pclk) begin
    if (pclk_in_reset | !ctrl_vote) begin
      scrub_index <= '0;
    end
    else if (inject_pending) begin
      scrub_index <= index_vote;
    end
    else begin
      scrub_index <= index_vote + 1'b1;
    end
  end

  // Scrub read-back of this copy and the vote of all three
  logic [CAL_INDEX_WIDTH-1:0] read_index;
  logic [FACTOR_WIDTH-1:0]    cal_vote;
  logic [THRESHOLD_WIDTH-1:0] thr_vote;

  assign read_index = inject_pending ? inject_entry : scrub_index;
  assign cal_scrub = cal_entries[read_index];
  assign thr_scrub = thr_entries[read_index[THR_INDEX_WIDTH-1:0]];

  eg_seu_vote #(.WIDTH(FACTOR_WIDTH)) u_cal_vote (
    .copy0(cal_scrub_copies[0]),
    .copy1(cal_scrub_copies[1]),
    .copy2(cal_scrub_copies[2]),
    .vote(cal_vote)
  );

  eg_seu_vote #(.WIDTH(THRESHOLD_WIDTH)) u_thr_vote (
    .copy0(thr_scrub_copies[0]),
    .copy1(thr_scrub_copies[1]),
    .copy2(thr_scrub_copies[2]),
    .vote(thr_vote)
  );

  // Requests: an APB write, a scrub fix, an injection. A fix and an injection both act on
  // the entry at read_index, since a visit reads the scrub index and an injection its entry.
  logic                       cal_write;
  logic                       thr_write;
  logic                       cal_rewrite;
  logic                       thr_rewrite;
  logic [FACTOR_WIDTH-1:0]    cal_data;
  logic [THRESHOLD_WIDTH-1:0] thr_data;

  assign cal_write = write_strobe & cal_select & !ctrl_enable;
  assign thr_write = write_strobe & thr_select & !ctrl_enable;
  assign cal_rewrite = (visit & (cal_scrub != cal_vote))
                    | (inject_pending & (inject_copy == 2'(COPY)) & !inject_table);
  assign thr_rewrite = (visit & (thr_scrub != thr_vote))
                    | (inject_pending & (inject_copy == 2'(COPY)) & inject_table);

  // Data buses, the write data first. The select leaves out the strobe, which may reach
  // only the gate enables of the three copies.
  always_comb begin
    if (cal_select & !ctrl_enable) begin
      cal_data = pwdata[FACTOR_WIDTH-1:0];
    end
    else if (visit) begin
      cal_data = cal_vote;
    end
    else begin
      cal_data = cal_scrub ^ (FACTOR_WIDTH'(1) << inject_bit);
    end
  end

  always_comb begin
    if (thr_select & !ctrl_enable) begin
      thr_data = pwdata[THRESHOLD_WIDTH-1:0];
    end
    else if (visit) begin
      thr_data = thr_vote;
    end
    else begin
      thr_data = thr_scrub ^ (THRESHOLD_WIDTH'(1) << inject_bit);
    end
  end

  // The entry gates take their clock from one gate of the copy, which opens only in a cycle
  // with a write, a fix or an injection, so that pclk does not toggle 192 gate clock pins in
  // every cycle
  logic table_write;
  logic table_clk;

  assign table_write = cal_write | thr_write | cal_rewrite | thr_rewrite;

  eg_clock_gate u_table_gate (
    .clk(pclk),
    .enable(table_write),
    .test_enable(scan_en),
    .gclk(table_clk)
  );

  // Calibration entries, two gates each as in eg_tables
  for (genvar e = 0; e < CAL_DEPTH; e++) begin : g_cal
    logic write_entry;
    logic low_clk;
    logic high_clk;
    logic [CAL_HALF-1:0]              low_q;
    logic [FACTOR_WIDTH-CAL_HALF-1:0] high_q;

    assign write_entry = (cal_write & (write_index == CAL_INDEX_WIDTH'(e)))
                       | (cal_rewrite & (read_index == CAL_INDEX_WIDTH'(e)));

    eg_clock_gate u_gate_low (
      .clk(table_clk),
      .enable(write_entry),
      .test_enable(scan_en),
      .gclk(low_clk)
    );

    eg_clock_gate u_gate_high (
      .clk(table_clk),
      .enable(write_entry),
      .test_enable(scan_en),
      .gclk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= cal_data[CAL_HALF-1:0];
    end

    always_ff @(posedge high_clk) begin
      high_q <= cal_data[FACTOR_WIDTH-1:CAL_HALF];
    end

    assign cal_entries[e] = {high_q, low_q};
  end

  // Threshold entries
  for (genvar e = 0; e < THR_DEPTH; e++) begin : g_thr
    logic write_entry;
    logic low_clk;
    logic high_clk;
    logic [THR_HALF-1:0]                 low_q;
    logic [THRESHOLD_WIDTH-THR_HALF-1:0] high_q;

    assign write_entry = (thr_write & (write_index[THR_INDEX_WIDTH-1:0] == THR_INDEX_WIDTH'(e)))
                       | (thr_rewrite & (read_index[THR_INDEX_WIDTH-1:0] == THR_INDEX_WIDTH'(e)));

    eg_clock_gate u_gate_low (
      .clk(table_clk),
      .enable(write_entry),
      .test_enable(scan_en),
      .gclk(low_clk)
    );

    eg_clock_gate u_gate_high (
      .clk(table_clk),
      .enable(write_entry),
      .test_enable(scan_en),
      .gclk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= thr_data[THR_HALF-1:0];
    end

    always_ff @(posedge high_clk) begin
      high_q <= thr_data[THRESHOLD_WIDTH-1:THR_HALF];
    end

    assign thr_entries[e] = {high_q, low_q};
  end

endmodule
