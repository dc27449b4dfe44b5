diff --git a/model/eg_cluster_model.py b/model/eg_cluster_model.py
index bac2f5d..bb29dea 100644
--- a/model/eg_cluster_model.py
+++ b/model/eg_cluster_model.py
@@ -91,8 +91,8 @@ def _window_row(lower, upper):
     return [pairs[k] + pairs[k + 1] for k in range(len(pairs) - 1)]
 
 
-def select_maxima(grid, r, num_eta=16):
-    """Up to four maxima of window row r as (c, energy, ring, sat), lowest c first."""
+def row_maxima(grid, r, num_eta=16):
+    """Every maximum of window row r as (c, energy, ring, sat), lowest c first."""
     below, lower, upper, above = grid[r - 1], grid[r], grid[r + 1], grid[r + 2]
     previous = _window_row(below, lower)
     current = _window_row(lower, upper)
@@ -109,11 +109,14 @@ def select_maxima(grid, r, num_eta=16):
             square = columns[k - 1] + columns[k] + columns[k + 1] + columns[k + 2]
             sat = TOWER_MAX in (lower[k], lower[k + 1], upper[k], upper[k + 1])
             found.append((k - 2, energy, square - energy, sat))
-            if len(found) == SLOTS:
-                break
     return found
 
 
+def select_maxima(grid, r, num_eta=16):
+    """Up to four maxima of window row r as (c, energy, ring, sat), lowest c first."""
+    return row_maxima(grid, r, num_eta)[:SLOTS]
+
+
 # Calibration and cut
 
 def energy_bin(energy):
@@ -204,16 +207,19 @@ class _Model:
         self.next_index = None
         self.tower_reg = None
         self.region = None
-        # stages 1..12 as (valid, slots), stage 13 in the output registers
-        self.pipe = [(None, None)] * (LATENCY - 1)
+        # stages 1..12 as (valid, slots, drop), stage 13 in the output registers
+        self.pipe = [(None, None, None)] * (LATENCY - 1)
         self.cand_valid = [None] * SLOTS
         self.cand_data = [None] * SLOTS
+        self.dropped = None
+        self.active_last = None
 
         # pclk domain
         self.prst_sync = [None, None]
         self.presetn_pin = None
         self.enable = None
         self.act_sync = [None, None]
+        self.drop_sync = [None, None]
         self.pending = None
         self.pslverr = None
         self.prdata = None
@@ -275,13 +281,15 @@ class _Model:
         # stage 1
         stage1 = _and(taken, report)
         slots = None
+        drop = stage1
         if stage1 == 1:
             phi = index - 4
-            slots = [_Slot(c, phi, energy, ring, sat)
-                     for c, energy, ring, sat in select_maxima(self.region, index - 2, num_eta)]
+            maxima = row_maxima(self.region, index - 2, num_eta)
+            slots = [_Slot(c, phi, energy, ring, sat) for c, energy, ring, sat in maxima[:SLOTS]]
+            drop = int(len(maxima) > SLOTS)
 
         # stage 13 from stage 12
-        valid12, slots12 = self.pipe[-1]
+        valid12, slots12, drop12 = self.pipe[-1]
         for i in range(SLOTS):
             if valid12 == 0:
                 slot_valid = 0
@@ -296,11 +304,17 @@ class _Model:
             elif load is None:
                 self.cand_data[i] = None
 
+        # Dropped flag. It sets as the row's slot 3 loads and clears in the first cycle of an
+        # enabled period, when no stage holds a row, so the two never meet.
+        restart = _and(active, _not(self.active_last))
+        self.dropped = _and(_not(in_reset), _not(restart), _or(_and(drop12, running), self.dropped))
+        self.active_last = active
+
         # stages 2..12
-        pipe = [(stage1, slots)]
-        for valid, content in self.pipe[:-1]:
+        pipe = [(stage1, slots, drop)]
+        for valid, content, row_drop in self.pipe[:-1]:
             valid = _and(valid, running)
-            pipe.append((valid, content if valid != 0 else None))
+            pipe.append((valid, content if valid != 0 else None, _and(row_drop, running)))
 
         # stage 9 reads CAL
         for slot in pipe[8][1] or ():
@@ -350,7 +364,7 @@ class _Model:
         if addr == ADDR_CTRL:
             return 0, (0 if write else self.enable)
         if addr == ADDR_STATUS:
-            return (1, 0) if write else (0, self.act_sync[1])
+            return (1, 0) if write else (0, self.status())
         if addr == ADDR_CONFIG:
             return (1, 0) if write else (0, self.num_eta)
         for base, table in ((ADDR_CAL, self.cal), (ADDR_THR, self.thr)):
@@ -361,6 +375,12 @@ class _Model:
                 return 0, table[entry]
         return 1, 0
 
+    def status(self):
+        active, dropped = self.act_sync[1], self.drop_sync[1]
+        if active is None or dropped is None:
+            return None
+        return active | dropped << 1
+
     def _write(self, addr, data, strobe):
         if addr & 3:
             return
@@ -374,7 +394,7 @@ class _Model:
                 value = data & mask
                 table[entry] = value if strobe == 1 or table[entry] == value else None
 
-    def pclk_edge(self, inputs, clk_active):
+    def pclk_edge(self, inputs, clk_active, clk_dropped=None):
         in_reset = _not(inputs.presetn & 1 if self.scan_mode else self.prst_sync[1])
         not_reset = _not(in_reset)
         select = inputs.psel & 1
@@ -416,15 +436,18 @@ class _Model:
         elif in_reset is None and self.enable != 0:
             self.enable = None
         self.act_sync = [_and(clk_active, not_reset), _and(self.act_sync[0], not_reset)]
+        # the dropped synchronizer has no reset, so a pclk reset alone keeps the flag readable
+        self.drop_sync = [clk_dropped, self.drop_sync[0]]
         self.prst_sync = [inputs.presetn & 1, self.prst_sync[0]]
         self.presetn_pin = inputs.presetn & 1
 
 
-def simulate(clk_in, pclk_in, num_eta=16, clk_ps=1000, pclk_ps=5000, scan_mode=0):
+def simulate(clk_in, pclk_in, num_eta=16, clk_ps=1000, pclk_ps=5000, scan_mode=0, dropped=None):
     """Expected outputs of every clk and pclk cycle for the given input lines.
 
     With scan_mode=1 both reset synchronizers are bypassed: a domain is in reset in exactly the
-    cycles whose own line has its reset pin low. scan_en stays 0.
+    cycles whose own line has its reset pin low. scan_en stays 0. A list given as dropped gets
+    the clk domain's dropped flag in every clk cycle.
     """
     model = _Model(num_eta, scan_mode)
     clk_lines = len(clk_in)
@@ -449,16 +472,20 @@ def simulate(clk_in, pclk_in, num_eta=16, clk_ps=1000, pclk_ps=5000, scan_mode=0
         if clk_time < pclk_time:
             if k < clk_lines:
                 clk_out.append(model.clk_outputs())
+                if dropped is not None:
+                    dropped.append(model.dropped)
             model.clk_edge(clk_in[min(k, clk_lines - 1)], clk_in[min(k + 2, clk_lines - 1)])
             k += 1
         else:
             if j < pclk_lines:
                 pclk_out.append(model.pclk_outputs())
-            model.pclk_edge(pclk_in[min(j, pclk_lines - 1)], model.en_sync[1])
+            model.pclk_edge(pclk_in[min(j, pclk_lines - 1)], model.en_sync[1], model.dropped)
             j += 1
 
     while len(clk_out) < clk_lines:
         clk_out.append(model.clk_outputs())
+        if dropped is not None:
+            dropped.append(model.dropped)
     while len(pclk_out) < pclk_lines:
         pclk_out.append(model.pclk_outputs())
     return clk_out, pclk_out
diff --git a/model/test_eg_cluster_model.py b/model/test_eg_cluster_model.py
index cba31f3..f30c325 100644
--- a/model/test_eg_cluster_model.py
+++ b/model/test_eg_cluster_model.py
@@ -6,7 +6,7 @@ import pytest
 
 from model.eg_cluster_model import (
     ClkIn, PclkIn, calibrate, cal_index, energy_bin, is_local_max, make_candidate, pack_candidate,
-    ring_sum, select_maxima, simulate, square_sum, t_bin, thr_index, unpack_candidate,
+    ring_sum, row_maxima, select_maxima, simulate, square_sum, t_bin, thr_index, unpack_candidate,
     window_saturated, window_sum,
 )
 
@@ -733,3 +733,235 @@ def test_scan_mode_defaults_to_functional():
     stream = Stream(1100)
     stream.region(START, {(10, 9): 40})
     assert run(stream, setup_program()) == run(stream, setup_program(), scan_mode=0)
+
+
+# Dropped maxima
+
+FIVE = (0, 3, 6, 9, 12)
+
+
+def maxima_towers(r, columns):
+    """Single towers in tower row r that give window row r a maximum at each core column, the
+    energies falling from low to high c."""
+    return {(r, c + 2): 500 - 10 * n for n, c in enumerate(columns)}
+
+
+def status_reads(program, setups):
+    for setup in sorted(setups):
+        program = program + [IDLE] * (setup - len(program)) + apb_read(0x004)
+    return program + [IDLE]
+
+
+def test_row_maxima_keeps_every_maximum():
+    grid = [[0] * COLS for _ in range(24)]
+    for (r, k), energy in maxima_towers(10, range(1, 16, 2)).items():
+        grid[r][k] = energy
+    assert [c for c, _, _, _ in row_maxima(grid, 10, N)] == list(range(1, 16, 2))
+    assert select_maxima(grid, 10, N) == row_maxima(grid, 10, N)[:4]
+
+
+@pytest.mark.parametrize("columns, drops", [
+    ((0, 3, 6, 9), 0),
+    ((9, 11, 13, 15), 0),
+    (FIVE, 1),
+    ((7, 9, 11, 13, 15), 1),
+    (tuple(range(0, 16, 2)), 1),
+    (tuple(range(1, 16, 2)), 1),
+])
+def test_dropped_sets_only_for_a_fifth_maximum(columns, drops):
+    # the flag sets at the edge that loads cand_valid[3] and is 1 from the candidates' cycle on
+    stream = Stream(START + 80)
+    cycles = stream.region(START, maxima_towers(10, columns))
+    flags = []
+    clk_out, pclk_out = run(stream, status_reads(setup_program(), [214]), dropped=flags)
+    out = cycles[12] + 13
+    assert [cand[2][1] for cand in found(clk_out)] == list(columns[:4])
+    assert flags[START:out] == [0] * (out - START)
+    assert flags[out:] == [drops] * (len(flags) - out)
+    assert pclk_out[215].prdata == 1 | drops << 1
+
+
+def test_plateaus_count_once():
+    # An eta pair at c = 4 and a phi pair at c = 8 each give one maximum, so with three single
+    # towers the row holds five
+    towers = maxima_towers(10, (0, 12, 15))
+    towers.update({(10, 6): 100, (11, 6): 100, (10, 10): 90, (10, 11): 90})
+    stream = Stream(START + 80)
+    cycles = stream.region(START, towers)
+    flags = []
+    clk_out, _ = run(stream, setup_program(), dropped=flags)
+    assert [cand[2][1] for cand in found(clk_out)] == [0, 4, 8, 12]
+    assert flags[cycles[12] + 12:cycles[12] + 14] == [0, 1]
+
+
+@pytest.mark.parametrize("start, setup, status", [
+    (1013, 208, 1), (1013, 209, 3), (1014, 209, 1), (1014, 210, 3),
+])
+def test_status_dropped_two_pclk_edges_after_it_sets(start, setup, status):
+    # The flag sets at clk edge start + 24. Edge 1037 (1037500 ps) is the last before pclk edge
+    # 207 (1037750 ps), which samples it, so the setup phase in cycle 209 is the first to read
+    # it. Edge 1038 is sampled by pclk edge 208, one read later.
+    stream = Stream(1100)
+    stream.region(start, maxima_towers(10, FIVE))
+    _, pclk_out = run(stream, status_reads(setup_program(), [setup]))
+    assert pclk_out[setup + 1].prdata == status
+
+
+@pytest.mark.parametrize("row_cycle, drops", [(1496, 1), (1497, 1), (1498, 0), (1505, 0)])
+def test_dropped_row_must_leave_before_active_falls(row_cycle, drops):
+    # CTRL.enable cleared in access cycle 301 makes active 0 from clk cycle 1510, and the row of
+    # cycle 1497 is the last whose candidates load (edge 1509). The flag stays while disabled.
+    program = setup_program()
+    program += [IDLE] * (300 - len(program)) + apb_write(0x000, 0)
+    stream = Stream(1600)
+    stream.region(row_cycle - 12, maxima_towers(10, FIVE))
+    flags = []
+    _, pclk_out = run(stream, status_reads(program, [318]), dropped=flags)
+    assert flags[1520:] == [drops] * (len(flags) - 1520)
+    assert pclk_out[319].prdata == drops << 1
+
+
+def test_restart_clears_dropped_and_a_lost_row_never_sets_it():
+    # Active is 0 in cycles 1510 to 1519 and the flag clears at edge 1520. The row of cycle
+    # 1509 is lost, and its flag would have set at edge 1521.
+    program = setup_program()
+    program += [IDLE] * (300 - len(program)) + apb_write(0x000, 0) + apb_write(0x000, 1)
+    stream = Stream(1600)
+    stream.region(1100, maxima_towers(10, FIVE))
+    stream.region(1497, maxima_towers(10, FIVE))
+    flags = []
+    clk_out, _ = run(stream, program, dropped=flags)
+    assert flags[1124:1126] == [0, 1]
+    assert flags[1520:1522] == [1, 0]
+    assert flags[1521:] == [0] * (len(flags) - 1521)
+    assert [cycle for cycle, slot, _ in found(clk_out) if slot == 3] == [1125]
+
+
+@pytest.mark.parametrize("phase", [0, 1])
+def test_status_around_a_restart(phase):
+    # Disabled after a drop, STATUS reads dropped alone. The enable written in access cycle 251
+    # makes active 1 from clk cycle 1260 and clears the flag at edge 1261; pclk edge 252 samples
+    # both, so the setup phase in cycle 254 is the first to read the new state.
+    program = setup_program()
+    program += [IDLE] * (230 - len(program)) + apb_write(0x000, 0)
+    program += [IDLE] * (250 - len(program)) + apb_write(0x000, 1)
+    setups = list(range(252 + phase, 262, 2))
+    stream = Stream(1350)
+    stream.region(START, maxima_towers(10, FIVE))
+    _, pclk_out = run(stream, status_reads(program, setups))
+    expected = {252: 2, 253: 2, 254: 1, 255: 1, 256: 1, 257: 1, 258: 1, 259: 1, 260: 1, 261: 1}
+    assert [pclk_out[setup + 1].prdata for setup in setups] == [expected[setup] for setup in setups]
+
+
+@pytest.mark.parametrize("setup, status", [(262, 2), (263, 3), (264, 1)])
+def test_status_can_show_a_restart_before_its_clear(setup, status):
+    # At a pclk period of 2600 ps the enable written in access cycle 260 (pclk edge 677550 ps)
+    # makes active 1 from clk cycle 680 and clears the flag at edge 680 (680500 ps). pclk edge
+    # 261 (680150 ps) falls between the two, so one read shows both bits set, and software takes
+    # dropped from the read after the first that shows STATUS.active = 1.
+    program = setup_program()
+    program += [IDLE] * (240 - len(program)) + apb_write(0x000, 0)
+    program += [IDLE] * (259 - len(program)) + apb_write(0x000, 1)
+    stream = Stream(760)
+    stream.region(530, maxima_towers(10, FIVE))
+    flags = []
+    _, pclk_out = run(stream, status_reads(program, [setup]), pclk_ps=2600, dropped=flags)
+    assert flags[679:682] == [1, 1, 0]
+    assert pclk_out[setup + 1].prdata == status
+
+
+def test_clk_reset_clears_dropped():
+    # rst_n low in cycles 1100 to 1103 puts the domain in reset from 1102, whose edge clears the
+    # flag and active. pclk edge 220 (1102750 ps) samples both just after it, so the setup phase
+    # in cycle 222 reads 0. Active is back from cycle 1108, before pclk edge 221.
+    stream = Stream(1200)
+    stream.region(START, maxima_towers(10, FIVE))
+    for cycle in range(1100, 1104):
+        stream.lines[cycle]["rst_n"] = 0
+    flags = []
+    _, pclk_out = run(stream, status_reads(setup_program(), [219, 222, 224]), dropped=flags)
+    assert flags[1101:1104] == [1, 1, 0]
+    assert [pclk_out[setup + 1].prdata for setup in (219, 222, 224)] == [3, 0, 1]
+
+
+@pytest.mark.parametrize("delay", [0, 1, 2])
+def test_pclk_reset_alone_keeps_dropped(delay):
+    # presetn low in pclk cycles 300 to 303: the first access has its setup phase in cycle 306,
+    # and the synchronizer, which no reset clears, already holds the flag
+    program = setup_program()
+    program += [IDLE] * (300 - len(program)) + [PclkIn(0)] * 4 + [IDLE] * (2 + delay)
+    program += apb_read(0x004) + [IDLE]
+    stream = Stream(1600)
+    stream.region(START, maxima_towers(10, FIVE))
+    flags = []
+    _, pclk_out = run(stream, program, dropped=flags)
+    assert pclk_out[307 + delay] == (1, 0, 2)
+    assert flags[-1] == 1
+
+
+def test_status_unknown_until_the_clk_reset_clears_dropped():
+    stream = Stream(300)
+    for cycle in range(4):
+        stream.lines[cycle]["rst_n"] = 1
+    for cycle in range(100, 104):
+        stream.lines[cycle]["rst_n"] = 0
+    program = [PclkIn(0)] * 4 + [IDLE] * 2 + apb_read(0x004)
+    program += [IDLE] * (24 - len(program)) + apb_read(0x004) + [IDLE]
+    flags = []
+    _, pclk_out = simulate(stream.inputs(), program, dropped=flags)
+    assert flags[102:104] == [None, 0]
+    assert pclk_out[7] == (1, 0, None)
+    assert pclk_out[25] == (1, 0, 0)
+
+
+def cut_by_tower_first(stream):
+    stream.region(START, maxima_towers(11, FIVE), rows=13)
+    stream.region(START + 13, {})
+
+
+def outside_a_region(stream):
+    stream.region(START, maxima_towers(10, FIVE))
+    stream.lines[START]["first"] = 0
+
+
+def reset_in_flight(stream, offset):
+    # rst_n low from cycle a; the row of cycle a - 3 would set the flag after active returns
+    stream.region(START, maxima_towers(10, FIVE))
+    for cycle in range(START + 12 + offset, START + 16 + offset):
+        stream.lines[cycle]["rst_n"] = 0
+
+
+@pytest.mark.parametrize("build", [
+    lambda stream: stream.region(START, maxima_towers(22, FIVE), rows=30),
+    lambda stream: stream.region(START, maxima_towers(1, FIVE)),
+    lambda stream: stream.region(START, maxima_towers(0, FIVE)),
+    outside_a_region,
+    cut_by_tower_first,
+    lambda stream: reset_in_flight(stream, 3),
+    lambda stream: reset_in_flight(stream, -1),
+], ids=["after row 23", "window row 1", "window row 0", "outside a region", "cut", "reset late",
+        "reset early"])
+def test_rows_that_report_nothing_never_set_dropped(build):
+    stream = Stream(START + 100)
+    build(stream)
+    flags = []
+    clk_out, _ = run(stream, setup_program(), dropped=flags)
+    assert not [cand for cand in found(clk_out) if cand[1] == 3]
+    assert flags[20:] == [0] * (len(flags) - 20)
+
+
+def test_last_window_row_sets_dropped():
+    stream = Stream(START + 80)
+    cycles = stream.region(START, maxima_towers(21, FIVE))
+    flags = []
+    run(stream, setup_program(), dropped=flags)
+    assert flags[cycles[23] + 12:cycles[23] + 14] == [0, 1]
+
+
+def test_scan_mode_clk_reset_clears_dropped_in_its_own_cycle():
+    stream = Stream(1200)
+    stream.region(START, maxima_towers(10, FIVE))
+    stream.lines[1100]["rst_n"] = 0
+    flags = []
+    run(stream, setup_program(), scan_mode=1, dropped=flags)
+    assert flags[1099:1102] == [1, 1, 0]
diff --git a/rtl/eg_apb.sv b/rtl/eg_apb.sv
index 308a77d..a0ac718 100644
--- a/rtl/eg_apb.sv
+++ b/rtl/eg_apb.sv
@@ -21,6 +21,7 @@ module eg_apb
   output logic                        pslverr,
 
   input  logic                        status_active,
+  input  logic                        status_dropped,
   output logic                        ctrl_enable,
 
   output logic [CAL_INDEX_WIDTH-1:0]  table_read_index,
@@ -72,6 +73,7 @@ module eg_apb
     end
     if (is_status) begin
       read_data[0] = status_active;
+      read_data[1] = status_dropped;
     end
     if (is_config) begin
       read_data = APB_DATA_WIDTH'(NUM_ETA);
diff --git a/rtl/eg_calib.sv b/rtl/eg_calib.sv
index 89834a2..d5abb72 100644
--- a/rtl/eg_calib.sv
+++ b/rtl/eg_calib.sv
@@ -12,6 +12,7 @@ module eg_calib
   input  logic                                 active,
 
   input  logic [NUM_SLOTS-1:0]                 s8_valid,
+  input  logic                                 s8_drop,
   input  logic [WINDOW_WIDTH*NUM_SLOTS-1:0]    s8_energy,
   input  logic [RING_WIDTH*NUM_SLOTS-1:0]      s8_ring,
   input  logic [NUM_SLOTS-1:0]                 s8_sat,
@@ -20,6 +21,7 @@ module eg_calib
   input  logic [FACTOR_WIDTH*NUM_SLOTS-1:0]    cal_factor,
 
   output logic [NUM_SLOTS-1:0]                 s11_valid,
+  output logic                                 s11_drop,
   output logic [ENERGY_WIDTH*NUM_SLOTS-1:0]    s11_energy,
   output logic [RING_WIDTH*NUM_SLOTS-1:0]      s11_ring,
   output logic [ETA_WIDTH*NUM_SLOTS-1:0]       s11_eta,
@@ -44,6 +46,16 @@ module eg_calib
   // The compression tree leaves the last carry row zero below bit 6, so those bits get no register
   localparam int CARRY_LSB = 6;
 
+  // Drop bit, under the slot valids' rule
+  logic s9_drop;
+  logic s10_drop;
+
+  always_ff @(posedge clk) begin
+    s9_drop <= s8_drop & active & !clk_in_reset;
+    s10_drop <= s9_drop & active & !clk_in_reset;
+    s11_drop <= s10_drop & active & !clk_in_reset;
+  end
+
   for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
 
     // Stage 9 factor capture
diff --git a/rtl/eg_cluster.sv b/rtl/eg_cluster.sv
index e1e94f4..5fcc3ed 100644
--- a/rtl/eg_cluster.sv
+++ b/rtl/eg_cluster.sv
@@ -45,6 +45,8 @@ module eg_cluster
   logic pclk_in_reset;
   logic status_active;
   logic ctrl_enable;
+  logic row_dropped;
+  logic status_dropped;
 
   eg_control u_control (
     .clk(clk),
@@ -53,10 +55,12 @@ module eg_cluster
     .presetn(presetn),
     .scan_mode(scan_mode),
     .ctrl_enable(ctrl_enable),
+    .row_dropped(row_dropped),
     .clk_in_reset(clk_in_reset),
     .active(active),
     .pclk_in_reset(pclk_in_reset),
-    .status_active(status_active)
+    .status_active(status_active),
+    .status_dropped(status_dropped)
   );
 
   // Row pipeline and halo merge, stages 1 to 3
@@ -153,6 +157,7 @@ module eg_cluster
 
   // Selector, stages 7 and 8
   logic [NUM_SLOTS-1:0]                  s8_valid;
+  logic                                  s8_drop;
   logic [WINDOW_WIDTH*NUM_SLOTS-1:0]     s8_energy;
   logic [RING_WIDTH*NUM_SLOTS-1:0]       s8_ring;
   logic [NUM_SLOTS-1:0]                  s8_sat;
@@ -172,6 +177,7 @@ module eg_cluster
     .s6_ring(s6_ring),
     .s6_sat(s6_sat),
     .s8_valid(s8_valid),
+    .s8_drop(s8_drop),
     .s8_energy(s8_energy),
     .s8_ring(s8_ring),
     .s8_sat(s8_sat),
@@ -183,6 +189,7 @@ module eg_cluster
   // Calibration, stages 9 to 11
   logic [FACTOR_WIDTH*NUM_SLOTS-1:0]     cal_factor;
   logic [NUM_SLOTS-1:0]                  s11_valid;
+  logic                                  s11_drop;
   logic [ENERGY_WIDTH*NUM_SLOTS-1:0]     s11_energy;
   logic [RING_WIDTH*NUM_SLOTS-1:0]       s11_ring;
   logic [ETA_WIDTH*NUM_SLOTS-1:0]        s11_eta;
@@ -194,6 +201,7 @@ module eg_cluster
     .clk_in_reset(clk_in_reset),
     .active(active),
     .s8_valid(s8_valid),
+    .s8_drop(s8_drop),
     .s8_energy(s8_energy),
     .s8_ring(s8_ring),
     .s8_sat(s8_sat),
@@ -201,6 +209,7 @@ module eg_cluster
     .s8_phi(s8_phi),
     .cal_factor(cal_factor),
     .s11_valid(s11_valid),
+    .s11_drop(s11_drop),
     .s11_energy(s11_energy),
     .s11_ring(s11_ring),
     .s11_eta(s11_eta),
@@ -217,6 +226,7 @@ module eg_cluster
     .clk_in_reset(clk_in_reset),
     .active(active),
     .s11_valid(s11_valid),
+    .s11_drop(s11_drop),
     .s11_energy(s11_energy),
     .s11_ring(s11_ring),
     .s11_eta(s11_eta),
@@ -224,7 +234,8 @@ module eg_cluster
     .thr_index(thr_index),
     .thr_value(thr_value),
     .cand_data(cand_data),
-    .cand_valid(cand_valid)
+    .cand_valid(cand_valid),
+    .s12_drop(row_dropped)
   );
 
   // APB slave and tables
@@ -248,6 +259,7 @@ module eg_cluster
     .pready(pready),
     .pslverr(pslverr),
     .status_active(status_active),
+    .status_dropped(status_dropped),
     .ctrl_enable(ctrl_enable),
     .table_read_index(table_read_index),
     .cal_readback(cal_readback),
diff --git a/rtl/eg_control.sv b/rtl/eg_control.sv
index b51d602..4a36da4 100644
--- a/rtl/eg_control.sv
+++ b/rtl/eg_control.sv
@@ -2,6 +2,8 @@
 // two-flop synchronizer in its own clock, bypassed in scan mode. CTRL.enable
 // crosses into clk as active, and active crosses back into pclk as STATUS.active.
 // Both stages of each handshake synchronizer are cleared by their own domain's reset.
+// dropped records a row that lost a maximum during the enabled period and crosses
+// into pclk as STATUS.dropped.
 
 module eg_control (
   input  logic clk,
@@ -10,11 +12,13 @@ module eg_control (
   input  logic presetn,
   input  logic scan_mode,
   input  logic ctrl_enable,
+  input  logic row_dropped,
 
   output logic clk_in_reset,
   output logic active,
   output logic pclk_in_reset,
-  output logic status_active
+  output logic status_active,
+  output logic status_dropped
 );
 
   // Reset synchronizers
@@ -48,4 +52,33 @@ module eg_control (
     .q(status_active)
   );
 
+  // Drop flag, cleared by the clk reset and when active rises
+  logic active_last;
+  logic dropped;
+
+  always_ff @(posedge clk) begin
+    active_last <= active & !clk_in_reset;
+  end
+
+  always_ff @(posedge clk) begin
+    if (clk_in_reset) begin
+      dropped <= 1'b0;
+    end
+    else if (active & !active_last) begin
+      dropped <= 1'b0;
+    end
+    else if (row_dropped & active) begin
+      dropped <= 1'b1;
+    end
+  end
+
+  // dropped into pclk. The synchronizer has no reset, so that a pclk reset alone
+  // does not hide a recorded drop from the first read after it.
+  eg_sync2 u_dropped_sync (
+    .clk(pclk),
+    .clear(1'b0),
+    .d(dropped),
+    .q(status_dropped)
+  );
+
 endmodule
diff --git a/rtl/eg_cut.sv b/rtl/eg_cut.sv
index 1073adf..24dc97c 100644
--- a/rtl/eg_cut.sv
+++ b/rtl/eg_cut.sv
@@ -12,6 +12,7 @@ module eg_cut
   input  logic                                 active,
 
   input  logic [NUM_SLOTS-1:0]                 s11_valid,
+  input  logic                                 s11_drop,
   input  logic [ENERGY_WIDTH*NUM_SLOTS-1:0]    s11_energy,
   input  logic [RING_WIDTH*NUM_SLOTS-1:0]      s11_ring,
   input  logic [ETA_WIDTH*NUM_SLOTS-1:0]       s11_eta,
@@ -21,7 +22,8 @@ module eg_cut
   input  logic [THRESHOLD_WIDTH*NUM_SLOTS-1:0] thr_value,
 
   output logic [CAND_WIDTH*NUM_SLOTS-1:0]      cand_data,
-  output logic [NUM_SLOTS-1:0]                 cand_valid
+  output logic [NUM_SLOTS-1:0]                 cand_valid,
+  output logic                                 s12_drop
 );
 
   // Eta region floor(4c / NUM_ETA) of a core index
@@ -66,6 +68,11 @@ module eg_cut
     return bin;
   endfunction
 
+  // Stage 12 drop bit
+  always_ff @(posedge clk) begin
+    s12_drop <= s11_drop & active & !clk_in_reset;
+  end
+
   for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
     logic [ENERGY_WIDTH-1:0] energy;
     logic [ETA_WIDTH-1:0]    eta;
diff --git a/rtl/eg_selector.sv b/rtl/eg_selector.sv
index b3382f9..c5b56be 100644
--- a/rtl/eg_selector.sv
+++ b/rtl/eg_selector.sv
@@ -2,7 +2,8 @@
 // for every core column, how many maxima lie below it (0 to 3, or 4 and more as
 // a thermometer code) beside the column's own flag and sums. Stage 8 fills each
 // slot with the one flagged column whose count equals the slot number, by an
-// AND-OR over the columns, and forms the calibration index of the slot.
+// AND-OR over the columns, and forms the calibration index of the slot. A row
+// with more than four maxima sets the stage 8 drop bit.
 
 module eg_selector
   import eg_cluster_pkg::*;
@@ -20,6 +21,7 @@ module eg_selector
   input  logic [NUM_ETA-1:0]               s6_sat,
 
   output logic [NUM_SLOTS-1:0]             s8_valid,
+  output logic                             s8_drop,
   output logic [WINDOW_WIDTH*NUM_SLOTS-1:0] s8_energy,
   output logic [RING_WIDTH*NUM_SLOTS-1:0]  s8_ring,
   output logic [NUM_SLOTS-1:0]             s8_sat,
@@ -113,6 +115,17 @@ module eg_selector
     assign energy_bin[c][0] = (|s7_energy[c][11:9]) | (!(|s7_energy[c][8:7]) & (|s7_energy[c][6:5]));
   end
 
+  // Stage 8 drop bit, set when a flagged column has four maxima below it and so gets no slot
+  logic [NUM_ETA-1:0] column_dropped;
+
+  for (genvar c = 0; c < NUM_ETA; c++) begin : g_drop
+    assign column_dropped[c] = s7_flag[c] & s7_lower[c][3];
+  end
+
+  always_ff @(posedge clk) begin
+    s8_drop <= s7_valid & (|column_dropped) & active & !clk_in_reset;
+  end
+
   // Stage 8 slots
   for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
     logic                       load;
diff --git a/tb/eg_cluster_tb.sv b/tb/eg_cluster_tb.sv
index 9377827..5052470 100644
--- a/tb/eg_cluster_tb.sv
+++ b/tb/eg_cluster_tb.sv
@@ -43,8 +43,11 @@ module eg_cluster_tb;
   localparam int MAX_ERRORS = 8;
   localparam int ROWS = 24;
 
-  // The 20-tower levels read tests/cases/<kit>/, any other width tests/cases/<kit>_eta<NUM_ETA>/
+  // The 20-tower levels read CASES/<kit>/, any other width CASES/<kit>_eta<NUM_ETA>/. The ECO's
+  // vectors sit in its patched copy, so that the released levels keep their own.
   localparam int BASE_NUM_ETA = 20;
+  localparam string CASES = "build/eco1/src/tests/cases";
+  localparam logic [9:0] ADDR_STATUS = 10'h004;
 
   // Ports
   logic clk;
@@ -125,6 +128,8 @@ module eg_cluster_tb;
   int last_phi;
   int region_cycles;
   int latency_cycles;
+  int status_reads;
+  int status_dropped;
 
   // $finish takes effect at the end of the time step, so later code checks stopped
   bit stopped;
@@ -208,17 +213,17 @@ module eg_cluster_tb;
 
     folder = kit;
     if (NUM_ETA != BASE_NUM_ETA) folder = $sformatf("%s_eta%0d", kit, NUM_ETA);
-    if (!stopped) check_width($sformatf("tests/cases/%s/%s.clk.hex", folder, case_name), CLK_WIDTH);
-    if (!stopped) check_width($sformatf("tests/cases/%s/%s.pclk.hex", folder, case_name), PCLK_WIDTH);
+    if (!stopped) check_width($sformatf("%s/%s/%s.clk.hex", CASES, folder, case_name), CLK_WIDTH);
+    if (!stopped) check_width($sformatf("%s/%s/%s.pclk.hex", CASES, folder, case_name), PCLK_WIDTH);
 
     if (!stopped) begin
-      path = $sformatf("tests/cases/%s/%s.clk.hex", folder, case_name);
+      path = $sformatf("%s/%s/%s.clk.hex", CASES, folder, case_name);
       clk_lines[0] = '0;
       $readmemh(path, clk_lines);
       clk_count = int'(clk_lines[0][31:0]);
       clk_ps = int'(clk_lines[0][63:32]);
       scan_mode = clk_lines[0][64];
-      path = $sformatf("tests/cases/%s/%s.pclk.hex", folder, case_name);
+      path = $sformatf("%s/%s/%s.pclk.hex", CASES, folder, case_name);
       pclk_lines[0] = '0;
       $readmemh(path, pclk_lines);
       pclk_count = int'(pclk_lines[0][31:0]);
@@ -363,6 +368,9 @@ module eg_cluster_tb;
   // APB lines, handled a quarter clk period after their clock's falling edge
   task automatic run_pclk();
     logic [PCLK_WIDTH-1:0] line;
+    bit status;
+    status_reads = 0;
+    status_dropped = 0;
     for (int j = 0; j < pclk_count; j++) begin
       if (j == 0) #(clk_ps / 4000.0);
       else @(negedge pclk);
@@ -373,8 +381,14 @@ module eg_cluster_tb;
       if (line[P_CHK_ERR] && pslverr !== line[P_EXP_ERR]) begin
         mismatch("pclk cycle", j, "pslverr", 96'(line[P_EXP_ERR]), 96'(pslverr));
       end
+      status = line[P_SEL] && line[P_ENABLE] && !line[P_WRITE] && line[P_ADDR+:10] == ADDR_STATUS;
       if (line[P_CHK_RDATA] && prdata !== line[P_EXP_RDATA+:32]) begin
-        mismatch("pclk cycle", j, "prdata", 96'(line[P_EXP_RDATA+:32]), 96'(prdata));
+        mismatch("pclk cycle", j, status ? "prdata (STATUS)" : "prdata", 96'(line[P_EXP_RDATA+:32]),
+                 96'(prdata));
+      end
+      if (status && line[P_CHK_RDATA]) begin
+        status_reads++;
+        if (line[P_EXP_RDATA+1]) status_dropped++;
       end
       presetn = line[P_RST];
       psel = line[P_SEL];
@@ -402,6 +416,8 @@ module eg_cluster_tb;
       finish_fail($sformatf("%0d mismatches in case %s", errors, case_name));
       return;
     end
+    $display("STATUS read and checked %0d times, %0d of them with dropped set", status_reads,
+             status_dropped);
     stopped = 1'b1;
     $display("BENCH PASS");
     $finish;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index acbd2a9..81701ac 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -12,10 +12,16 @@ ROOT = pathlib.Path(__file__).resolve().parents[1]
 sys.path.insert(0, str(ROOT))
 
 from model.eg_cluster_model import (  # noqa: E402
-    ClkIn, PclkIn, cal_index, calibrate, select_maxima, simulate, thr_index,
+    ClkIn, PclkIn, cal_index, calibrate, row_maxima, select_maxima, simulate, thr_index,
 )
 
 KITS = {"asap7": (1000, 5000), "ihp": (6000, 20000)}
+
+# The dropped case runs pclk at 3.2 clk periods on ASAP7. A restart clears the flag two to four clk
+# cycles after the pclk edge that sets CTRL.enable, so a clear one cycle late reaches STATUS only
+# when the next pclk edge comes within four clk periods, as it does at IHP's ratio of 3.3.
+CASE_PCLK_PS = {("asap7", "dropped"): 3200}
+
 ROWS = 24
 MAX_TOWER = 1023
 
@@ -41,13 +47,13 @@ DEFAULT_NUM_ETA = package_num_eta()
 
 # Vector sets: folder, kit, NUM_ETA and cases. The testbench reads tests/cases/<kit>/ at the
 # default width and tests/cases/<kit>_eta<NUM_ETA>/ at any other. The 20-tower sets keep the ten
-# cases that their levels were signed off with.
+# cases that their levels were signed off with, and every set adds the dropped-maximum case.
 SIGNED_OFF_CASES = ("workload", "regions_random", "regions_directed", "region_edges", "apb", "enable",
                     "reset_single", "reset_both", "datapath", "scan")
 SETS = {
-    "asap7": ("asap7", DEFAULT_NUM_ETA, SIGNED_OFF_CASES),
-    "ihp": ("ihp", DEFAULT_NUM_ETA, SIGNED_OFF_CASES),
-    "asap7_eta16": ("asap7", 16, SIGNED_OFF_CASES + ("column_edges",)),
+    "asap7": ("asap7", DEFAULT_NUM_ETA, SIGNED_OFF_CASES + ("dropped",)),
+    "ihp": ("ihp", DEFAULT_NUM_ETA, SIGNED_OFF_CASES + ("dropped",)),
+    "asap7_eta16": ("asap7", 16, SIGNED_OFF_CASES + ("column_edges", "dropped")),
 }
 
 NUM_ETA = DEFAULT_NUM_ETA
@@ -64,8 +70,9 @@ def set_num_eta(num_eta):
 class Stimulus:
     """Both input streams of one case, built side by side on a common time axis."""
 
-    def __init__(self, kit, seed):
+    def __init__(self, kit, seed, pclk_ps=None):
         self.clk_ps, self.pclk_ps = KITS[kit]
+        self.pclk_ps = pclk_ps or self.pclk_ps
         self.offset_ps = self.clk_ps // 4
         self.rng = random.Random(seed)
         self.clk = []
@@ -1282,6 +1289,358 @@ def case_column_edges(st):
     st.finish()
 
 
+# Dropped maxima. A window row's maxima are laid out as features in its lower tower row: a single
+# tower, or a pair of equal towers in phi ("eta" plateau) or in eta ("phi" plateau), each of
+# which gives exactly one maximum at its column when the window energies fall from low to high c.
+# STATUS is read back to back while the rows pass, so that every set and clear of the flag shows.
+MAXIMUM_KINDS = ("single", "single", "eta", "phi")
+
+
+def maxima_plan(rng, count, top, kinds=MAXIMUM_KINDS):
+    """count maxima as [(c, kind)], lowest c first, the highest at top."""
+    plan = [(top, rng.choice(kinds))]
+    for left in range(count - 1, 0, -1):
+        upper = plan[-1][0]
+        lowest = 2 * (left - 1)
+        kind = rng.choice(kinds)
+        if upper - (3 if kind == "phi" else 2) < lowest:
+            kind = "single"
+        highest = upper - (3 if kind == "phi" else 2)
+        if highest < lowest:
+            sys.exit(f"gen_cases: no room for {count} maxima up to c = {top}")
+        plan.append((rng.randint(lowest, highest), kind))
+    return plan[::-1]
+
+
+def packed_plan(count, top, low):
+    """count single maxima with the highest at top and the others packed at c = 0, 2, 4 and on
+    (low) or right below top, so that each count of the prefix tree saturates from one side."""
+    if low:
+        return [(2 * n, "single") for n in range(count - 1)] + [(top, "single")]
+    return [(top - 2 * n, "single") for n in reversed(range(count))]
+
+
+def widest_plan(parity):
+    """The most maxima a window row can hold: every other column."""
+    return [(c, "single") for c in range(parity, NUM_ETA, 2)]
+
+
+def place_maxima(grid, rng, r, plan):
+    energies = sorted(rng.sample(range(24, 1000, 2), len(plan)), reverse=True)
+    if rng.random() < 0.2 and plan[0][1] == "single":
+        energies[0] = MAX_TOWER
+    for (c, kind), energy in zip(plan, energies):
+        k = c + 2
+        if kind == "single":
+            grid[r][k] = energy
+        elif kind == "eta":
+            grid[r][k] = grid[r + 1][k] = energy // 2
+        else:
+            grid[r][k] = grid[r][k + 1] = energy // 2
+
+
+def maxima_grid(rng, rows):
+    """A region whose window rows in rows ({r: plan}) have exactly the planned maxima."""
+    grid = empty_grid()
+    for r, plan in rows.items():
+        place_maxima(grid, rng, r, plan)
+    return check_maxima(grid, rows)
+
+
+def check_maxima(grid, rows):
+    """Stop unless the reported window rows in rows have the planned maxima and every other
+    reported row has at most four."""
+    for r in range(2, 22):
+        found = [c for c, _, _, _ in row_maxima(grid, r, NUM_ETA)]
+        if r in rows and found != [c for c, _ in rows[r]]:
+            sys.exit(f"gen_cases: window row {r} has the maxima {found}, planned {rows[r]}")
+        if r not in rows and len(found) > 4:
+            sys.exit(f"gen_cases: window row {r} has {len(found)} maxima, none planned")
+    return grid
+
+
+def quiet_grid(rng):
+    """A realistic region in which no reported window row holds more than four maxima."""
+    while True:
+        grid = grid_realistic(rng)
+        if all(len(row_maxima(grid, r, NUM_ETA)) <= 4 for r in range(2, 22)):
+            return grid
+
+
+def drop_row_grid(rng, r):
+    return maxima_grid(rng, {r: maxima_plan(rng, 5, rng.randrange(8, NUM_ETA))})
+
+
+def clk_edge_ps(st, cycle):
+    return cycle * st.clk_ps + st.clk_ps // 2
+
+
+def pclk_edge_ps(st, line):
+    return st.offset_ps + line * st.pclk_ps + st.pclk_ps // 2
+
+
+def aligned_edge(st, earliest, late):
+    """A clk edge from earliest on, next to a pclk edge j, and the setup line of the STATUS read
+    that tells that edge from its neighbour: the last edge before j (read at j + 2, which a
+    change one edge later misses) or the first edge after j - 1 (read at j + 1, which a change
+    one edge earlier already shows)."""
+    line = st.pclk_edge_after(clk_edge_ps(st, earliest))
+    while True:
+        if late:
+            edge = (pclk_edge_ps(st, line) - st.clk_ps // 2 - 1) // st.clk_ps
+        else:
+            edge = (pclk_edge_ps(st, line - 1) - st.clk_ps // 2) // st.clk_ps + 1
+        if edge >= earliest:
+            return edge, line + (2 if late else 1)
+        line += 1
+
+
+def change_if_written(st):
+    """First clk cycle that would show a CTRL write whose setup phase is the next pclk line."""
+    access = len(st.pclk) + 1
+    edge = (2 * pclk_edge_ps(st, access) - st.clk_ps) // (2 * st.clk_ps) + 1
+    return edge + 2
+
+
+def watch(st, until_ps, setups=()):
+    """STATUS reads back to back until until_ps, with a setup phase on each line of setups."""
+    targets = sorted(setups)
+    while True:
+        targets = [line for line in targets if line >= len(st.pclk)]
+        if not targets and st.pclk_time() >= until_ps:
+            return
+        if targets and (targets[0] - len(st.pclk)) % 2:
+            st.apb_idle()
+        st.read(STATUS)
+
+
+def watch_clk(st, setups=()):
+    watch(st, st.clk_time(), setups)
+
+
+def clk_reset(st, rng, length=4):
+    """rst_n low for length rows of junk; returns the first cycle with rst_n high."""
+    st.rst_n = 0
+    for _ in range(length):
+        st.row(st.junk(), first=rng.randrange(2))
+    st.rst_n = 1
+    return len(st.clk)
+
+
+def send_rows(st, grid, rows, gaps=None):
+    """Rows 0 to rows - 1 of a region from now on."""
+    gaps = gaps or {}
+    for index in range(rows):
+        st.idle(gaps.get(index, 0))
+        st.row(grid[index], first=1 if index == 0 else 0)
+
+
+def drop_after_reset(st, rng, grid, r, late, gaps=None):
+    """Clear the flag with a clk reset, then a region cut after window row r completes, timed so
+    that the flag sets next to a pclk edge."""
+    gaps = gaps or {}
+    release = clk_reset(st, rng)
+    quiet = 4 * -(-st.pclk_ps // st.clk_ps)
+    delay = sum(length for index, length in gaps.items() if index <= r + 2)
+    edge, setup = aligned_edge(st, release + 4 + quiet + r + 2 + delay + 12, late)
+    st.idle_to(edge - 12 - (r + 2) - delay)
+    send_rows(st, grid, r + 3, gaps)
+    st.clk_until(st.offset_ps + (setup + 4) * st.pclk_ps)
+    watch_clk(st, [setup])
+
+
+def case_dropped(st):
+    rng = st.rng
+    st.start(*tables_random(rng))
+    ratio = -(-st.pclk_ps // st.clk_ps)
+
+    # no drop: four maxima with the fourth at every column, fewer maxima, plateaus
+    tops = list(range(6, NUM_ETA))
+    rng.shuffle(tops)
+    rows = []
+    for top in tops:
+        rows += [maxima_plan(rng, 4, top), packed_plan(4, top, True), packed_plan(4, top, False)]
+    rows.append([(c, "eta") for c in (0, 4, 8, 12)])
+    rows.append([(c, "phi") for c in (0, 3, 6, NUM_ETA - 1)])
+    rows.append(widest_plan(0)[:4])
+    rows += [maxima_plan(rng, count, rng.randrange(2 * count, NUM_ETA)) for count in (1, 2, 3)]
+    grids = []
+    while rows:
+        grids.append(maxima_grid(rng, {r: rows.pop() for r in (2, 6, 10, 14, 18, 21) if rows}))
+    st.stream(grids, gap_rate=0.05)
+
+    # no drop: window rows 0 and 1, which no row reports, and rows taken outside a region
+    for r in (0, 1):
+        st.row([0] * NUM_COLS)
+        grid = empty_grid()
+        place_maxima(grid, rng, r, widest_plan(r % 2))
+        st.region(check_maxima(grid, {}))
+    grid = empty_grid()
+    place_maxima(grid, rng, 3, widest_plan(1))
+    for towers in grid[:6]:
+        st.row(towers)
+    st.idle(2)
+
+    # no drop: the region cut by tower_first one and two rows before window row r completes
+    for r, cut in ((5, 6), (5, 7), (21, 22), (21, 23), (12, 14)):
+        grid = drop_row_grid(rng, r)
+        st.region(grid[:cut])
+    st.region(quiet_grid(rng))
+    st.idle(20)
+    watch_clk(st)
+
+    # no drop: the row in flight when the clk domain enters reset, with active back before the
+    # flag would set
+    for offset in range(-1, 4):
+        r = rng.randrange(2, 12)
+        grid = drop_row_grid(rng, r)
+        start = len(st.clk)
+        reset = start + r + 2 + offset
+        for index in range(r + 3):
+            if start + index == reset:
+                st.rst_n = 0
+            st.row(grid[index], first=1 if index == 0 else 0)
+        st.idle_to(reset)
+        st.rst_n = 0
+        while len(st.clk) < reset + 4:
+            st.row(st.junk(), first=rng.randrange(2))
+        st.rst_n = 1
+        st.idle(24)
+        watch_clk(st)
+
+    # a drop after a clk reset, the fifth maximum at every column it can take
+    plans = []
+    for top in range(8, NUM_ETA):
+        plans += [maxima_plan(rng, 5, top), packed_plan(5, top, True), packed_plan(5, top, False)]
+    rng.shuffle(plans)
+    for step, plan in enumerate(plans):
+        r = rng.randrange(2, 22)
+        gaps = {rng.randrange(r + 3): rng.choice((1, 2))} if step % 3 == 0 else None
+        drop_after_reset(st, rng, maxima_grid(rng, {r: plan}), r, step % 2, gaps)
+
+    # the most maxima a row holds, six and seven, plateaus, the first and last reported rows
+    plans = [(rng.randrange(2, 22), widest_plan(0)), (rng.randrange(2, 22), widest_plan(1)),
+             (rng.randrange(2, 22), maxima_plan(rng, 6, rng.randrange(10, NUM_ETA))),
+             (rng.randrange(2, 22), maxima_plan(rng, 7, rng.randrange(12, NUM_ETA))),
+             (rng.randrange(2, 21), [(c, "eta") for c in range(0, NUM_ETA - 1, 3)][:5]),
+             (rng.randrange(2, 22), [(c, "phi") for c in range(0, NUM_ETA - 2, 3)][:5]),
+             (2, maxima_plan(rng, 5, NUM_ETA - 1)), (21, maxima_plan(rng, 5, NUM_ETA - 1)),
+             (21, widest_plan(1))]
+    for step, (r, plan) in enumerate(plans):
+        drop_after_reset(st, rng, maxima_grid(rng, {r: plan}), r, step % 2)
+
+    # active falling in each cycle from t + 8 to t + 14 of a dropped row; every restart and
+    # every fall with STATUS read in each pclk cycle around it
+    for step, fall in enumerate((8, 9, 10, 11, 12, 13, 13, 14, 14, 13)):
+        active = st.enable(wait=False)
+        st.apb_idle(step % 2)
+        while change_if_written(st) < active + 24 + 2 * ratio:
+            st.read(STATUS)
+        st.write(CTRL, 0)
+        change = st.ctrl_change_cycle()
+        st.apb_idle((step // 2) % 2)
+        r = rng.randrange(2, 6)
+        st.idle_to(change - fall - r - 2)
+        st.region(drop_row_grid(rng, r))
+        watch_clk(st)
+        st.idle(4 * ratio)
+        watch_clk(st)
+
+    # an enable pulse while a dropped row is in flight: active is back before the row would
+    # leave, and the row must stay lost
+    for back in range(4):
+        st.sync()
+        st.write(CTRL, 1)
+        st.clk_until(st.pclk_time() + 30 * st.clk_ps)
+        watch_clk(st)
+        r = rng.randrange(2, 8)
+        while change_if_written(st) < len(st.clk) + r + back + 6:
+            st.read(STATUS)
+        st.write(CTRL, 0)
+        low = st.ctrl_change_cycle()
+        st.write(CTRL, 1)
+        st.idle_to(low - 1 - back - r - 2)
+        st.region(drop_row_grid(rng, r)[:r + 3])
+        st.idle(30)
+        watch_clk(st)
+
+    # clk reset alone in mid-traffic with the flag set, its clear next to a pclk edge, and
+    # STATUS read in the first pclk cycle after the domain leaves reset
+    for step in range(2 * ratio):
+        st.sync()
+        st.write(CTRL, 1)
+        st.sync()
+        st.idle(8)
+        r = rng.randrange(2, 22)
+        st.region(drop_row_grid(rng, r))
+        set_edge = len(st.clk) - 1 - (21 - r) + 12
+        edge, setup = aligned_edge(st, max(set_edge + 4 * ratio + step, len(st.clk) + 2), step % 2)
+        reset = edge - 2
+        while len(st.clk) < reset:
+            st.region(quiet_grid(rng), {rng.randrange(ROWS): 1})
+        del st.clk[reset:]
+        release = clk_reset(st, rng)
+        first = st.pclk_edge_after(clk_edge_ps(st, release + 1)) + step // 2 % 2
+        st.idle_to(release + 4 + step % 3)
+        st.region(quiet_grid(rng))
+        watch_clk(st, [setup] if abs(first - setup) == 1 else [setup, first])
+
+    # pclk reset alone after a drop: once as the flag sets, then twice while disabled, with
+    # STATUS read in the first allowed cycle or one or two cycles later
+    for delay in range(3):
+        if delay == 0:
+            st.sync()
+            st.write(CTRL, 1)
+            st.sync()
+            st.idle(8)
+            r = rng.randrange(2, 22)
+            line = st.pclk_edge_after(clk_edge_ps(st, len(st.clk) + r + 14)) - 2
+            while len(st.pclk) + 2 <= line:
+                st.read(STATUS)
+            while len(st.pclk) < line:
+                st.apb_idle()
+            st.region(drop_row_grid(rng, r))
+        st.presetn = 0
+        for _ in range(4):
+            st.apb(rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(1024),
+                   rng.getrandbits(32))
+        st.presetn = 1
+        st.apb_idle(2 + delay)
+        for _ in range(4):
+            st.read(STATUS)
+        st.clk_until(st.pclk_time())
+        watch_clk(st)
+
+    # both resets at the minimum length from a varied state, some with the flag set, and
+    # STATUS read in the first allowed pclk cycle after them
+    for step, skew in enumerate((0, 1, -1, 3, -3, 8)):
+        st.sync()
+        if step % 3 != 2:
+            st.write(CTRL, 1)
+            st.sync()
+            st.idle(8)
+            r = rng.randrange(2, 22)
+            st.region(drop_row_grid(rng, r) if step % 2 == 0 else grid_realistic(rng))
+        traffic(st, rng.randrange(10, 30))
+        st.pclk_until(st.clk_time())
+        if rng.random() < 0.5:
+            st.write(CTRL, rng.randrange(2))
+        start_ps = st.pclk_time()
+        st.presetn = 0
+        st.apb_idle(4)
+        st.presetn = 1
+        st.apb_idle(2)
+        st.read(STATUS)
+        st.clk_until(start_ps + skew * st.clk_ps)
+        release = clk_reset(st, rng)
+        st.idle(4)
+        watch_clk(st)
+        cycle = st.enable(wait=False)
+        regions_from(st, max(release, cycle - 2 + rng.randrange(4)), 1)
+        watch_clk(st)
+    st.finish()
+
+
 CASES = {
     "workload": case_workload,
     "regions_random": case_regions_random,
@@ -1294,6 +1653,7 @@ CASES = {
     "datapath": case_datapath,
     "scan": case_scan,
     "column_edges": case_column_edges,
+    "dropped": case_dropped,
 }
 
 
@@ -1316,7 +1676,7 @@ def main():
         for seed, (name, build) in enumerate(CASES.items()):
             if name not in cases or (args.case and name not in args.case):
                 continue
-            stimulus = Stimulus(kit, 1000 + seed)
+            stimulus = Stimulus(kit, 1000 + seed, CASE_PCLK_PS.get((kit, name)))
             build(stimulus)
             clk_lines, pclk_lines, valid_cycles, candidates = write_case(folder, name, stimulus)
             print(f"{set_name} {name}: {clk_lines} clk lines, {pclk_lines} pclk lines, "
