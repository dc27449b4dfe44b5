// APB3 slave of the derivative with protected tables, with the timing of eg_apb. Beside the
// released map it serves STATUS.corrected, the UPSETS count of scrub visits that found unequal
// copies, and INJECT, which flips one bit of one table copy. CTRL.enable and the table entries
// sit in the three copies, which register this slave's setup-phase decodes and take its one
// write strobe, and CTRL reads back this slave's own vote of the three copies.

module eg_seu_apb
  import eg_cluster_pkg::*;
(
  input  logic                        pclk,
  input  logic                        pclk_in_reset,

  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  input  logic [APB_ADDR_WIDTH-1:0]   paddr,
  input  logic [APB_DATA_WIDTH-1:0]   pwdata,
  output logic [APB_DATA_WIDTH-1:0]   prdata,
  output logic                        pready,
  output logic                        pslverr,

  input  logic                        status_active,
  input  logic                        status_dropped,
  input  logic [2:0]                  ctrl_copies,
  input  logic [1:0]                  upset_count,

  output logic [CAL_INDEX_WIDTH-1:0]  table_read_index,
  input  logic [FACTOR_WIDTH-1:0]     cal_readback,
  input  logic [THRESHOLD_WIDTH-1:0]  thr_readback,

  output logic                        ctrl_setup,
  output logic                        cal_setup,
  output logic                        thr_setup,
  output logic                        inject_setup,
  output logic                        write_strobe
);

  localparam int UPSETS_WIDTH = 16;

  logic setup;
  logic access;

  assign setup = psel & !penable;
  assign access = psel & penable;
  assign pready = !pclk_in_reset;

  // CTRL.enable as the vote of the copies
  logic ctrl_enable;

  eg_seu_vote #(.WIDTH(1)) u_ctrl_vote (
    .copy0(ctrl_copies[0]),
    .copy1(ctrl_copies[1]),
    .copy2(ctrl_copies[2]),
    .vote(ctrl_enable)
  );

  // Address decode
  logic aligned;
  logic is_ctrl;
  logic is_status;
  logic is_config;
  logic is_upsets;
  logic is_inject;
  logic is_cal;
  logic is_thr;
  logic is_table;
  logic error;

  assign aligned = paddr[1:0] == 2'b00;
  assign is_ctrl = aligned & (paddr[9:2] == 8'h00);
  assign is_status = aligned & (paddr[9:2] == 8'h01);
  assign is_config = aligned & (paddr[9:2] == 8'h02);
  assign is_upsets = aligned & (paddr[9:2] == 8'h03);
  assign is_inject = aligned & (paddr[9:2] == 8'h04);
  assign is_cal = aligned & (paddr[9:8] == 2'b01);
  assign is_thr = aligned & (paddr[9:7] == 3'b100);
  assign is_table = is_cal | is_thr;

  // Table writes are refused while the clk domain may be reading
  assign error = !(is_ctrl | is_status | is_config | is_upsets | is_inject | is_table)
               | (pwrite & is_config) | (pwrite & is_table & (ctrl_enable | status_active));

  assign table_read_index = paddr[7:2];

  // Decodes that each copy registers
  assign ctrl_setup = setup & is_ctrl & pwrite;
  assign cal_setup = setup & is_cal & pwrite;
  assign thr_setup = setup & is_thr & pwrite;
  assign inject_setup = setup & is_inject & pwrite;

  // Read data
  logic [APB_DATA_WIDTH-1:0] read_data;
  logic [UPSETS_WIDTH-1:0]   upsets;
  logic                      corrected;

  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[0] = ctrl_enable;
    end
    if (is_status) begin
      read_data[0] = status_active;
      read_data[1] = status_dropped;
      read_data[2] = corrected;
    end
    if (is_config) begin
      read_data = APB_DATA_WIDTH'(NUM_ETA) | (APB_DATA_WIDTH'(SEU_TMR) << 8);
    end
    if (is_upsets) begin
      read_data[UPSETS_WIDTH-1:0] = upsets;
    end
    if (is_cal) begin
      read_data[FACTOR_WIDTH-1:0] = cal_readback;
    end
    if (is_thr) begin
      read_data[THRESHOLD_WIDTH-1:0] = thr_readback;
    end
  end

  // Response registered at the end of the setup phase
  logic response_pending;
  logic response_error;
  logic response_write;
  logic response_status;
  logic response_upsets;

  always_ff @(posedge pclk) begin
    response_pending <= setup & !pclk_in_reset;
  end

  always_ff @(posedge pclk) begin
    response_error <= error;
    response_write <= pwrite;
    response_status <= is_status;
    response_upsets <= is_upsets;
  end

  // An access phase that continues through a reset has lost its setup phase
  always_ff @(posedge pclk) begin
    if (setup) begin
      pslverr <= pclk_in_reset | error;
    end
    else begin
      pslverr <= access & pclk_in_reset;
    end
  end

  always_ff @(posedge pclk) begin
    if (setup & !pclk_in_reset & !error & !pwrite) begin
      prdata <= read_data;
    end
    else begin
      prdata <= '0;
    end
  end

  // Writes at the end of the access phase
  // The strobe keeps its name in the flat netlist, where the fan-in check of the copies allows it
  (* keep *) logic write_accepted;
  logic status_write;
  logic upsets_write;

  assign write_accepted = response_pending & access & !pclk_in_reset & !response_error & response_write;
  assign write_strobe = write_accepted;
  assign status_write = write_accepted & response_status;
  assign upsets_write = write_accepted & response_upsets;

  // Upset count and flag; an upset found at the edge of a clearing write is kept
  logic [UPSETS_WIDTH:0] upsets_sum;

  assign upsets_sum = (upsets_write ? '0 : {1'b0, upsets}) + (UPSETS_WIDTH + 1)'(upset_count);

  always_ff @(posedge pclk) begin
    if (pclk_in_reset) begin
      upsets <= '0;
    end
    else if (upsets_sum[UPSETS_WIDTH]) begin
      upsets <= '1;
    end
    else begin
      upsets <= upsets_sum[UPSETS_WIDTH-1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_in_reset) begin
      corrected <= 1'b0;
    end
    else begin
      corrected <= (corrected & !(status_write & pwdata[2])) | (upset_count != 2'd0);
    end
  end

endmodule
