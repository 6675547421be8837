diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -30,10 +30,21 @@
 ENABLE = 0x1
 CODE_AIDED = 0x2
 FLUSH = 0x4
+AUTO_CODE_AIDED = 0x8
 
+STATUS_CODE_AIDED_ACTIVE = 0x4
+STATUS_FALLBACK = 0x100
 STATUS_LLR_DROP = 0x200
 STATUS_STICKY = 0xF00
 
+# LOCK values that set one lock bit alone, or clear CARRIER_LOCK. A carrier
+# threshold of 0xFFF and a timing threshold of 0 are out of reach of any
+# window sum, and a timing threshold of 0xFFF is always met.
+LOCK_DEFAULT = register_bank.CONFIG[LOCK][1]
+LOCK_TIMING_ONLY = 0x0FFF_0FFF
+LOCK_CARRIER_ONLY = 0x0000_0000
+LOCK_CARRIER_LOST = 0x00D8_0FFF
+
 # ----------------------------------------------------------------------------
 # Case file layout, shared with tb/swordfish_demod_tb.sv
 # ----------------------------------------------------------------------------
@@ -689,8 +700,8 @@
 
 
 def restart():
-    case = Case("restart", 6000, round_trip=180)
-    case.beats = signal(6000, seed=14)
+    case = Case("restart", 6600, round_trip=180)
+    case.beats = signal(6600, seed=14)
     configure(case, START, ENABLE | CODE_AIDED)
     case.samples(START)
 
@@ -710,7 +721,18 @@
 
     # Code-aided mode cleared
     case.write(5000, CONTROL, ENABLE)
-    status_reads(case, 5800)
+    status_reads(case, 5200)
+
+    # Disable and enable with AUTO_CODE_AIDED set. TIMING_LOCK alone for the
+    # first two windows, so that soft symbols arrive before both lock bits
+    # are set.
+    case.write(5300, CONTROL, AUTO_CODE_AIDED)
+    case.write(5310, LOCK, LOCK_TIMING_ONLY)
+    case.write(5400, CONTROL, ENABLE | AUTO_CODE_AIDED)
+    for cycle in (5410, 5500, 5700, 5900):
+        case.read(cycle, STATUS)
+    case.write(5950, LOCK, LOCK_DEFAULT)
+    status_reads(case, 6400)
 
     # The decoder holds off across the disable and the AXI4-Lite reset
     case.place = place_restart_stalls
@@ -739,7 +761,17 @@
               "%s: no LLR waits at the disable in cycle %d" % (case.name, cycle))
         taken = min(c for c in result.llr_cycles if c > cycle)
         text += "  LLR held from disable %d to %d" % (cycle, taken)
-    return text
+
+    # No entry until a new window of lock after the enable, with soft
+    # symbols for LLRs of the new pairing arriving before it
+    text += verify_relock(case, monitor, 5300, case.cycles)
+    restart = monitor.first(monitor.enabled, monitor.first(monitor.enabled, 5300, 0), 1)
+    locked = monitor.first(monitor.request, restart, 1) - 1
+    arrivals = [number for cycle, number in monitor.soft_cycles.items()
+                if restart <= cycle <= locked and result.llr_cycles[number] >= restart]
+    check(len(arrivals) >= 100, "%s: %d soft symbols before the lock after the enable" % (
+        case.name, len(arrivals)))
+    return text + " after %d soft symbols" % len(arrivals)
 
 
 def round_trip(symbols):
@@ -834,48 +866,122 @@
 
 
 def reset_core():
-    case = Case("reset_core", 5000, round_trip=150)
-    case.beats = signal(5000, seed=17)
-    configure(case, START, ENABLE | CODE_AIDED)
+    case = Case("reset_core", 5400, round_trip=150)
+    case.beats = signal(5400, seed=17)
+    configure(case, START, ENABLE | AUTO_CODE_AIDED)
     case.samples(START)
 
-    # Alone in mid-traffic at the minimum length, with a read as it ends
+    # CARRIER_LOCK cleared in automatic code-aided mode, then set again
+    case.write(700, LOCK, LOCK_CARRIER_LOST)
+    case.read(950, STATUS)
+    case.write(960, STATUS_CLEAR, STATUS_FALLBACK)
+    case.write(970, LOCK, LOCK_DEFAULT)
     status_reads(case, 1100)
+
+    # Alone in mid-traffic at the minimum length in automatic code-aided
+    # mode, with reads as it ends
     case.reset_core(1201, 4)
     case.read(1205, SYMBOLS)
     case.read(1205, STATUS)
+    case.read(1205, CONTROL)
+    case.read(1205, IDENT)
+    status_reads(case, 1500)
+    status_reads(case, 1800)
+
+    # The rest with CODE_AIDED set as well
+    case.write(1900, CONTROL, ENABLE | CODE_AIDED | AUTO_CODE_AIDED)
 
     # In each cycle of a configuration write
     for k in range(9):
-        start = 1601 + 60 * k
+        start = 2001 + 60 * k
         case.write(start, CARRIER_TENTATIVE, GAINS[CARRIER_TENTATIVE] + (k & 1))
         case.reset_core(start + k - 2, 4)
         case.read(start + 30, CARRIER_TENTATIVE)
 
     # In each cycle of a status read
     for k in range(9):
-        start = 2301 + 60 * k
+        start = 2701 + 60 * k
         case.read(start, SYMBOLS)
         case.reset_core(start + k - 2, 4)
         case.read(start + 30, OWED)
 
     # A longer one, then traffic to the end
-    case.reset_core(3001, 10)
-    case.read(3011, STATUS)
-    status_reads(case, 4800)
+    case.reset_core(3401, 10)
+    case.read(3411, STATUS)
+    status_reads(case, 5200)
+    case.verify = verify_reset_core
     return case
 
 
+def verify_reset_core(case, result, monitor):
+    lost = None
+    for c in range(START, 1201):
+        if monitor.mode[c] and not monitor.carrier_lock[c + 1]:
+            lost = c + 1
+            break
+
+    # The request drops one cycle after the lock bit, and the mode one later
+    check(lost is not None and monitor.request[lost] and not monitor.request[lost + 1]
+          and monitor.mode[lost + 1] and monitor.fallback[lost + 2] and not monitor.mode[lost + 2],
+          "%s: no fallback two cycles after CARRIER_LOCK clears in code-aided mode" % case.name)
+    status = reads_of(case, result, STATUS, after=950)[0]
+    check(status & (STATUS_FALLBACK | STATUS_CODE_AIDED_ACTIVE) == STATUS_FALLBACK,
+          "%s: STATUS reads 0x%x after the lock loss" % (case.name, status))
+    again = monitor.first(monitor.mode, lost + 2, 1)
+    check(again is not None and again < 1201 and all(monitor.mode[again:1201]),
+          "%s: code-aided mode does not return before the core reset" % case.name)
+    text = "  CARRIER_LOCK clear in %d, FALLBACK, code-aided again from %d" % (lost, again)
+
+    values = (reads_of(case, result, CONTROL, after=1205)[:1]
+              + reads_of(case, result, IDENT, after=1205)[:1])
+    check(values == [ENABLE | AUTO_CODE_AIDED, register_bank.IDENT_VALUE],
+          "%s: CONTROL and IDENT after the core reset read %s" % (
+              case.name, ", ".join("0x%08x" % (value & 0xFFFF_FFFF) for value in values)))
+    return text + verify_relock(case, monitor, 1201, 1900)
+
+
+def verify_relock(case, monitor, start, stop):
+    """After the data path restarts, entry waits for a new window of lock."""
+    restart = monitor.first(monitor.enabled, monitor.first(monitor.enabled, start, 0), 1)
+    check(restart is not None and restart < stop,
+          "%s: no restart after cycle %d" % (case.name, start))
+    locked = None
+    for c in range(restart, stop):
+        if monitor.carrier_lock[c] and monitor.timing_lock[c]:
+            locked = c
+            break
+    check(locked is not None and locked - restart >= 256,
+          "%s: both lock bits %s cycles after the restart in cycle %d" % (
+              case.name, "never" if locked is None else locked - restart, restart))
+    check(not any(monitor.request[restart:locked + 1] + monitor.mode[restart:locked + 1]),
+          "%s: code-aided request before a new window of lock" % case.name)
+    entry = monitor.first(monitor.mode, locked, 1)
+    check(entry is not None and entry < stop,
+          "%s: no automatic entry after the lock in cycle %d" % (case.name, locked))
+    return "  restart in %d, lock in %d, code-aided from %d" % (restart, locked, entry)
+
+
 def reset_axil():
     case = Case("reset_axil", 5200, round_trip=150)
     case.beats = signal(5200, seed=18)
-    configure(case, START, ENABLE | CODE_AIDED)
+    configure(case, START, ENABLE | AUTO_CODE_AIDED, extra={LOCK: LOCK_TIMING_ONLY})
     case.samples(START)
 
-    # Alone in mid-traffic at the minimum length, configured from its end
-    status_reads(case, 1100)
+    # Automatic entry, with TIMING_LOCK alone, then CARRIER_LOCK alone, then
+    # both. Each value holds across one window end.
+    case.read(560, STATUS)
+    case.write(600, LOCK, LOCK_CARRIER_ONLY)
+    case.read(820, STATUS)
+    case.write(860, LOCK, LOCK_DEFAULT)
+    status_reads(case, 1000)
+
+    # Alone in mid-traffic at the minimum length in automatic code-aided
+    # mode, read from its first cycle after and configured again
     case.reset_axil(1201, 8)
-    configure(case, 1209, ENABLE | CODE_AIDED)
+    case.read(1209, CONTROL)
+    case.read(1209, IDENT)
+    case.read(1209, STATUS)
+    configure(case, 1209, ENABLE | AUTO_CODE_AIDED)
 
     # In each cycle of a configuration write
     for k in range(6):
@@ -897,9 +1003,50 @@
     case.reset_axil(2701, 8)
     configure(case, 2709, ENABLE | CODE_AIDED)
     status_reads(case, 5000)
+    case.verify = verify_reset_axil
     return case
 
 
+def verify_reset_axil(case, result, monitor):
+    text = verify_auto_entry(case, monitor, 0, 1201)
+    values = (reads_of(case, result, CONTROL, after=1209)[:1]
+              + reads_of(case, result, IDENT, after=1209)[:1])
+    check(values == [0, register_bank.IDENT_VALUE],
+          "%s: CONTROL and IDENT after the AXI4-Lite reset read %s" % (
+              case.name, ", ".join("0x%08x" % (value & 0xFFFF_FFFF) for value in values)))
+    return text
+
+
+def verify_auto_entry(case, monitor, start, stop):
+    """One lock bit alone for a window each without entry, then entry on both.
+
+    The request must stay low, and the block in tentative mode, while only
+    one lock bit is set, and the block must enter code-aided mode in the
+    first cycles after both are set.
+    """
+    alone = {"timing": 0, "carrier": 0}
+    both = None
+    for c in range(start, stop):
+        carrier = monitor.carrier_lock[c]
+        timing = monitor.timing_lock[c]
+        if carrier != timing and monitor.enabled[c]:
+            alone["carrier" if carrier else "timing"] += 1
+            check(not monitor.request[c] and not monitor.mode[c],
+                  "%s: code-aided request with one lock bit in cycle %d" % (case.name, c))
+        if carrier and timing and both is None:
+            both = c
+    for label, cycles in alone.items():
+        check(cycles >= 200, "%s: %s lock alone for %d cycles" % (case.name, label, cycles))
+    check(both is not None, "%s: the lock bits are never both set" % case.name)
+    check(not any(monitor.mode[start:both]),
+          "%s: code-aided mode before both lock bits" % case.name)
+    entry = monitor.first(monitor.mode, both, 1)
+    check(entry is not None and entry - both <= 8,
+          "%s: no automatic entry within 8 cycles of the lock in cycle %d" % (case.name, both))
+    return "  timing lock alone %d cycles, carrier alone %d, both from %d, code-aided from %d" % (
+        alone["timing"], alone["carrier"], both, entry)
+
+
 # A symbol rate 1e-4 above half the sample rate needs fewer than two samples
 # a symbol, so f_t settles negative. The input then has random gaps, so that
 # the NCO steps between issues while f_t is negative. A gap in every fourth
@@ -955,6 +1102,14 @@
     case.reset_core(656, 18)
     case.reset_axil(657, 18)
 
+    # AUTO_CODE_AIDED alone, kept by a write without wstrb[0], and cleared
+    case.write(680, CONTROL, AUTO_CODE_AIDED)
+    case.read(680, CONTROL)
+    case.write(680, CONTROL, 0, strb=0xE)
+    case.read(680, CONTROL)
+    case.write_read(680, CONTROL, 0)
+    case.read(680, CONTROL)
+
     # Traffic in tentative mode, at full input rate until f_t has settled
     # negative and then with random gaps
     configure(case, 700, ENABLE, extra={ISI: (tables.ISI1_DEFAULT & 0xFFF) |
@@ -1053,6 +1208,10 @@
         self.enabled = []
         self.mode = []
         self.late = []
+        self.request = []
+        self.carrier_lock = []
+        self.timing_lock = []
+        self.fallback = []
         self.flushes = []
         self.since_restart = 0
         self.busy = 0
@@ -1167,6 +1326,10 @@
         self.enabled.append(running)
         self.mode.append(line["code_aided_mode"])
         self.late.append(line["late_event"])
+        self.request.append(model.code_aided_request)
+        self.carrier_lock.append(recovery["carrier_lock"])
+        self.timing_lock.append(recovery["timing_lock"])
+        self.fallback.append(line["fallback_event"])
 
         # Flushes, with the block position of the last real symbol before each
         busy = detector["flush_busy"]
diff -ruN a/model/register_bank.py b/model/register_bank.py
--- a/model/register_bank.py
+++ b/model/register_bank.py
@@ -33,11 +33,11 @@
 OWED = 0x44
 IDENT = 0x48
 
-IDENT_VALUE = 0x5346_0001
+IDENT_VALUE = 0x5346_0002
 
 # Configuration registers: name, reset value, stored bits
 CONFIG = {
-    CONTROL: ("control", 0x0000_0000, 0x0000_0003),
+    CONTROL: ("control", 0x0000_0000, 0x0000_000B),
     CARRIER_TENTATIVE: ("carrier_tentative_gains", 0x0008_4000, 0xFFFF_FFFF),
     CARRIER_CODE_AIDED: ("carrier_code_aided_gains", 0x0010_2000, 0xFFFF_FFFF),
     TIMING_TENTATIVE: ("timing_tentative_gains", 0x0002_8000, 0xFFFF_FFFF),
@@ -176,6 +176,7 @@
             "s_axil_rvalid": self.rvalid,
             "control_enable": control & 1,
             "control_code_aided": control >> 1 & 1,
+            "control_auto_code_aided": control >> 3 & 1,
             "flush_request": self.flush_request,
         }
         for offset, (name, _, _) in CONFIG.items():
diff -ruN a/model/swordfish_demod.py b/model/swordfish_demod.py
--- a/model/swordfish_demod.py
+++ b/model/swordfish_demod.py
@@ -21,7 +21,8 @@
     clock(inputs) commits one clk_core rising edge. clk_axil rises on the
     first edge after reset() and on every second edge from then on, which is
     the bench's clock generation. The reset synchronizers, the data-path
-    enable register and the unit models start in their reset state.
+    enable register, the code-aided request and the unit models start in
+    their reset state.
 
     While test_mode is high the reset ports act directly, and rst_core_n is
     the data-path reset in place of the enable register. They then change
@@ -44,6 +45,7 @@
         self.core_sync = [0, 0]
         self.axil_sync = [0, 0]
         self.datapath_enable = 0
+        self.code_aided_request = 0
         self.test_mode = 0
         self.reset_ports = (1, 1)
         self.register_bank.reset()
@@ -77,6 +79,7 @@
     def apply_resets(self):
         if not self.resets()["core_reset_n"]:
             self.datapath_enable = 0
+            self.code_aided_request = 0
         levels = self.resets()
         self.register_bank.apply_resets(levels)
         self.llr_output.apply_resets(levels)
@@ -212,7 +215,7 @@
             "llr_pending": llr["llr_pending"],
             "llr_dropped": llr["llr_dropped"],
             "llr_dropped_index": llr["llr_dropped_index"],
-            "code_aided_enable": bank["control_code_aided"],
+            "code_aided_enable": self.code_aided_request,
             "zero_run_limit": limits & 0x3FF,
         }
 
@@ -225,9 +228,12 @@
         self.llr_output.clock(llr_inputs)
         self.delay_line.clock(line_inputs)
 
-        # Synchronizers and the data-path enable register
+        # Synchronizers, the data-path enable and the code-aided request
         if levels["core_reset_n"]:
             self.datapath_enable = bank["control_enable"]
+            locked = recovery["carrier_lock"] & recovery["timing_lock"]
+            self.code_aided_request = (bank["control_code_aided"]
+                                       | (bank["control_auto_code_aided"] & locked))
         self.core_sync = [inputs["rst_core_n"] & 1, self.core_sync[0]]
         if axil_edge:
             self.axil_sync = [inputs["rst_axil_n"] & 1, self.axil_sync[0]]
diff -ruN a/model/vectors_register_bank.py b/model/vectors_register_bank.py
--- a/model/vectors_register_bank.py
+++ b/model/vectors_register_bank.py
@@ -29,7 +29,8 @@
     ("s_axil_awready", 1), ("s_axil_wready", 1), ("s_axil_bresp", 2),
     ("s_axil_bvalid", 1), ("s_axil_arready", 1), ("s_axil_rdata", 32),
     ("s_axil_rresp", 2), ("s_axil_rvalid", 1),
-    ("control_enable", 1), ("control_code_aided", 1), ("flush_request", 1),
+    ("control_enable", 1), ("control_code_aided", 1), ("control_auto_code_aided", 1),
+    ("flush_request", 1),
     ("carrier_tentative_gains", 32), ("carrier_code_aided_gains", 32),
     ("timing_tentative_gains", 32), ("timing_code_aided_gains", 32),
     ("carrier_shifts", 32), ("timing_shifts", 32), ("isi_config", 32),
@@ -68,7 +69,7 @@
             offset |= rnd.randint(1, 3)
         data = rnd.getrandbits(32)
         if offset == rb.CONTROL:
-            data = rnd.choice([0x1, 0x3, 0x5, 0x7, 0x2, 0x0, 0x4]) | (data & ~0xFF & 0xFFFFFFFF)
+            data = rnd.getrandbits(4) | (data & ~0xFF & 0xFFFFFFFF)
         if offset == rb.STATUS_CLEAR:
             data = rnd.getrandbits(4) << 8
         strobe = 0xF if rnd.random() < 0.7 else rnd.getrandbits(4)
