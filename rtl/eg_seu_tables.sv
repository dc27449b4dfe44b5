// Calibration and threshold tables in three copies (eg_seu_copy), each copy with its own
// CTRL.enable, scrubber and injection. Every entry is read through one majority voter, and the
// votes feed the four slot read ports of each table and the APB read-back, so a single upset
// copy reaches no port. A scrub visit of copy 0 that finds its entry unequal in the three
// copies counts one upset per table.

module eg_seu_tables
  import eg_cluster_pkg::*;
(
  input  logic                                 pclk,
  input  logic [2:0]                           scan_en,
  input  logic [2:0]                           pclk_reset_copies,

  input  logic                                 ctrl_setup,
  input  logic                                 cal_setup,
  input  logic                                 thr_setup,
  input  logic                                 inject_setup,
  input  logic                                 write_strobe,
  input  logic [APB_DATA_WIDTH-1:0]            pwdata,
  output logic [2:0]                           ctrl_enable,
  output logic [1:0]                           upset_count,

  input  logic [CAL_INDEX_WIDTH-1:0]           table_read_index,
  output logic [FACTOR_WIDTH-1:0]              cal_readback,
  output logic [THRESHOLD_WIDTH-1:0]           thr_readback,

  input  logic [CAL_INDEX_WIDTH*NUM_SLOTS-1:0] cal_index,
  output logic [FACTOR_WIDTH*NUM_SLOTS-1:0]    cal_factor,
  input  logic [THR_INDEX_WIDTH*NUM_SLOTS-1:0] thr_index,
  output logic [THRESHOLD_WIDTH*NUM_SLOTS-1:0] thr_value
);

  logic [2:0][CAL_INDEX_WIDTH-1:0]                scrub_index;
  logic [2:0]                                     visit;
  logic [2:0][FACTOR_WIDTH-1:0]                   cal_scrub;
  logic [2:0][THRESHOLD_WIDTH-1:0]                thr_scrub;
  logic [2:0][CAL_DEPTH-1:0][FACTOR_WIDTH-1:0]    cal_copy;
  logic [2:0][THR_DEPTH-1:0][THRESHOLD_WIDTH-1:0] thr_copy;

  // Copies
  for (genvar c = 0; c < 3; c++) begin : g_copy
    eg_seu_copy #(.COPY(c)) u_copy (
      .pclk(pclk),
      .scan_en(scan_en[c]),
      .reset_copies(pclk_reset_copies),
      .ctrl_setup(ctrl_setup),
      .cal_setup(cal_setup),
      .thr_setup(thr_setup),
      .inject_setup(inject_setup),
      .setup_index(table_read_index),
      .write_strobe(write_strobe),
      .pwdata(pwdata),
      .ctrl_copies(ctrl_enable),
      .index_copies(scrub_index),
      .cal_scrub_copies(cal_scrub),
      .thr_scrub_copies(thr_scrub),
      .ctrl_enable(ctrl_enable[c]),
      .scrub_index(scrub_index[c]),
      .visit(visit[c]),
      .cal_scrub(cal_scrub[c]),
      .thr_scrub(thr_scrub[c]),
      .cal_entries(cal_copy[c]),
      .thr_entries(thr_copy[c])
    );
  end

  // Read voters
  logic [FACTOR_WIDTH-1:0]    cal_entry [0:CAL_DEPTH-1];
  logic [THRESHOLD_WIDTH-1:0] thr_entry [0:THR_DEPTH-1];

  for (genvar e = 0; e < CAL_DEPTH; e++) begin : g_cal
    eg_seu_vote #(.WIDTH(FACTOR_WIDTH)) u_vote (
      .copy0(cal_copy[0][e]),
      .copy1(cal_copy[1][e]),
      .copy2(cal_copy[2][e]),
      .vote(cal_entry[e])
    );
  end

  for (genvar e = 0; e < THR_DEPTH; e++) begin : g_thr
    eg_seu_vote #(.WIDTH(THRESHOLD_WIDTH)) u_vote (
      .copy0(thr_copy[0][e]),
      .copy1(thr_copy[1][e]),
      .copy2(thr_copy[2][e]),
      .vote(thr_entry[e])
    );
  end

  // Slot read ports into clk
  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_port
    assign cal_factor[FACTOR_WIDTH*i +: FACTOR_WIDTH] = cal_entry[cal_index[CAL_INDEX_WIDTH*i +: CAL_INDEX_WIDTH]];
    assign thr_value[THRESHOLD_WIDTH*i +: THRESHOLD_WIDTH] = thr_entry[thr_index[THR_INDEX_WIDTH*i +: THR_INDEX_WIDTH]];
  end

  // APB read-back
  assign cal_readback = cal_entry[table_read_index];
  assign thr_readback = thr_entry[table_read_index[THR_INDEX_WIDTH-1:0]];

  // Upsets found by copy 0's visit, one a table, in cycles whose three scrub indices agree
  logic index_agree;
  logic cal_found;
  logic thr_found;

  assign index_agree = (scrub_index[0] == scrub_index[1]) & (scrub_index[1] == scrub_index[2]);
  assign cal_found = visit[0] & index_agree & !((cal_scrub[0] == cal_scrub[1]) & (cal_scrub[1] == cal_scrub[2]));
  assign thr_found = visit[0] & index_agree & !((thr_scrub[0] == thr_scrub[1]) & (thr_scrub[1] == thr_scrub[2]));
  assign upset_count = {1'b0, cal_found} + {1'b0, thr_found};

endmodule
