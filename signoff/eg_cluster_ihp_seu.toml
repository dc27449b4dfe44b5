include = ["signoff/eg_cluster_ihp_seu.limits.toml", "signoff/eg_cluster_ihp_seu.power.toml"]
design = "designs/eg_cluster_ihp_seu.json"

[vars]
layout = "build/eg_cluster_ihp_seu/flow"

[files]
synth = "build/eg_cluster_ihp_seu/synth/eg_cluster.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eg_cluster_ihp_seu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eg_cluster_ihp_seu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by placement, after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters only the first stages of its three two-flop synchronizers, one for each copy; in shift mode the tester holds both resets high, so no reset path is live there. The three second stages of a pin meet only in two-of-three majority voters in the pin's own clock, one in each copy and one each for the APB slave and the datapath, so every part of the domain leaves and enters reset at the edge at which the second of the three synchronizers changes, although each may resolve the pin on its own edge; the force bench releases and asserts the copies' synchronizers on different edges and checks pready, the first transfer, CTRL, the tables, UPSETS and the release cycles of clk_in_reset and active"

# enable handshake: each copy's CTRL.enable into clk through its own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_tables.g_copy[0].u_copy.ctrl_enable*"]
to = ["u_control.g_copy[0].u_enable_sync.stage0*"]
gated_by = ["u_control.g_copy[0].u_clk_reset_sync.u_sync.stage1*", "u_control.g_copy[1].u_clk_reset_sync.u_sync.stage1*",
            "u_control.g_copy[2].u_clk_reset_sync.u_sync.stage1*"]
reason = "copy 0 of CTRL.enable crosses into clk through a two-flop synchronizer cleared by copy 0's own vote of the three clk reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tables.g_copy[1].u_copy.ctrl_enable*"]
to = ["u_control.g_copy[1].u_enable_sync.stage0*"]
gated_by = ["u_control.g_copy[0].u_clk_reset_sync.u_sync.stage1*", "u_control.g_copy[1].u_clk_reset_sync.u_sync.stage1*",
            "u_control.g_copy[2].u_clk_reset_sync.u_sync.stage1*"]
reason = "copy 1 of CTRL.enable crosses into clk through a two-flop synchronizer cleared by copy 1's own vote of the three clk reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tables.g_copy[2].u_copy.ctrl_enable*"]
to = ["u_control.g_copy[2].u_enable_sync.stage0*"]
gated_by = ["u_control.g_copy[0].u_clk_reset_sync.u_sync.stage1*", "u_control.g_copy[1].u_clk_reset_sync.u_sync.stage1*",
            "u_control.g_copy[2].u_clk_reset_sync.u_sync.stage1*"]
reason = "copy 2 of CTRL.enable crosses into clk through a two-flop synchronizer cleared by copy 2's own vote of the three clk reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.active*"]
to = ["u_control.u_active_sync.stage0*"]
gated_by = ["u_control.g_copy[0].u_pclk_reset_sync.u_sync.stage1*", "u_control.g_copy[1].u_pclk_reset_sync.u_sync.stage1*",
            "u_control.g_copy[2].u_pclk_reset_sync.u_sync.stage1*"]
reason = "active, the registered vote of the three synchronized enables, returns as STATUS.active through a two-flop synchronizer cleared by the vote of the three pclk reset synchronizers"

# drop flag into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.dropped*"]
to = ["u_control.u_dropped_sync.stage0*"]
reason = "dropped changes at most twice in an enabled period and crosses into pclk as STATUS.dropped through a two-flop synchronizer without a reset, so that a pclk reset alone keeps the recorded flag readable"

# table read ports
[[crossing]]
scheme = "qualified"
from = ["u_tables.*"]
to = ["u_calib.g_slot*.s9_factor*", "u_cut.g_slot*.s12_threshold*"]
reason = "the ports read the vote of the three copies, which software writes only while active is 0 and which a scrub or an injection leaves as it is, and the capture registers load only on slot valid and active, the registered vote of the enable synchronizers"

[[allow]]
what = "unread_input"
names = ["halo_lo_in[0]", "halo_lo_in[1]", "halo_lo_in[2]", "halo_lo_in[3]", "halo_lo_in[4]",
         "halo_lo_in[5]", "halo_lo_in[6]", "halo_lo_in[7]", "halo_lo_in[8]", "halo_lo_in[9]"]
reason = "column 0, the outer low-eta halo tower, belongs to no owned window; the port keeps two towers each way so that every module sends the same edge towers"

[[allow]]
what = "unread_input"
names = ["pwdata[14]", "pwdata[15]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register is wider than 12 bits and INJECT uses bits 16, 13:12, 11:8 and 5:0, and the register map defines the other write-data bits as ignored"
