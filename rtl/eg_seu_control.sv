// Resets and the enable handshake of the derivative with protected tables. Each copy of the
// pclk state has its own pclk and clk reset synchronizers and its own two-flop synchronizer of
// its CTRL.enable into clk. Every user of a reset takes the vote of its three synchronizers,
// so that the copies, the APB slave and the datapath leave and enter reset at one edge even
// when the synchronizers resolve the pin on different edges. The three enable synchronizers
// are voted and the vote is registered as active, so active follows CTRL.enable one clk cycle
// later than in eg_control. STATUS.active and the drop flag are those of eg_control.

module eg_seu_control (
  input  logic       clk,
  input  logic       pclk,
  input  logic [2:0] rst_n,
  input  logic [2:0] presetn,
  input  logic [2:0] scan_mode,
  input  logic [2:0] ctrl_enable,
  input  logic       row_dropped,

  output logic       clk_in_reset,
  output logic       active,
  output logic       pclk_in_reset,
  output logic [2:0] pclk_reset_copies,
  output logic       status_active,
  output logic       status_dropped
);

  // Reset and enable synchronizers of each copy
  logic [2:0] clk_reset_copies;
  logic [2:0] copy_clk_in_reset;
  logic [2:0] enable_synced;

  for (genvar c = 0; c < 3; c++) begin : g_copy
    eg_reset_sync u_clk_reset_sync (
      .clk(clk),
      .rst_n(rst_n[c]),
      .scan_mode(scan_mode[c]),
      .in_reset(clk_reset_copies[c])
    );

    eg_reset_sync u_pclk_reset_sync (
      .clk(pclk),
      .rst_n(presetn[c]),
      .scan_mode(scan_mode[c]),
      .in_reset(pclk_reset_copies[c])
    );

    // Each copy votes the three reset states itself, so that one upset synchronizer
    // clears no copy
    eg_seu_vote #(.WIDTH(1)) u_clk_reset_vote (
      .copy0(clk_reset_copies[0]),
      .copy1(clk_reset_copies[1]),
      .copy2(clk_reset_copies[2]),
      .vote(copy_clk_in_reset[c])
    );

    eg_sync2 u_enable_sync (
      .clk(clk),
      .clear(copy_clk_in_reset[c]),
      .d(ctrl_enable[c]),
      .q(enable_synced[c])
    );
  end

  // Reset states of the datapath and of the APB slave
  eg_seu_vote #(.WIDTH(1)) u_clk_reset_vote (
    .copy0(clk_reset_copies[0]),
    .copy1(clk_reset_copies[1]),
    .copy2(clk_reset_copies[2]),
    .vote(clk_in_reset)
  );

  eg_seu_vote #(.WIDTH(1)) u_pclk_reset_vote (
    .copy0(pclk_reset_copies[0]),
    .copy1(pclk_reset_copies[1]),
    .copy2(pclk_reset_copies[2]),
    .vote(pclk_in_reset)
  );

  // The vote is registered, so that the active synchronizer sees one register
  logic enable_vote;

  eg_seu_vote #(.WIDTH(1)) u_enable_vote (
    .copy0(enable_synced[0]),
    .copy1(enable_synced[1]),
    .copy2(enable_synced[2]),
    .vote(enable_vote)
  );

  always_ff @(posedge clk) begin
    active <= enable_vote & !clk_in_reset;
  end

  // active into pclk
  eg_sync2 u_active_sync (
    .clk(pclk),
    .clear(pclk_in_reset),
    .d(active),
    .q(status_active)
  );

  // Drop flag, cleared by the clk reset and when active rises
  logic active_last;
  logic dropped;

  always_ff @(posedge clk) begin
    active_last <= active & !clk_in_reset;
  end

  always_ff @(posedge clk) begin
    if (clk_in_reset) begin
      dropped <= 1'b0;
    end
    else if (active & !active_last) begin
      dropped <= 1'b0;
    end
    else if (row_dropped & active) begin
      dropped <= 1'b1;
    end
  end

  // dropped into pclk. The synchronizer has no reset, so that a pclk reset alone
  // does not hide a recorded drop from the first read after it.
  eg_sync2 u_dropped_sync (
    .clk(pclk),
    .clear(1'b0),
    .d(dropped),
    .q(status_dropped)
  );

endmodule
