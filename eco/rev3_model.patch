diff -ruN a/model/carrier_timing_recovery.py b/model/carrier_timing_recovery.py
--- a/model/carrier_timing_recovery.py
+++ b/model/carrier_timing_recovery.py
@@ -225,6 +225,18 @@
             "timing_lock": self.timing_lock,
         }
 
+    def lock_lost_event(self, lock_config, control_enable):
+        """A lock bit that is set clears at this window end, with ENABLE high.
+
+        It depends on the thresholds and ENABLE of the current cycle, so it
+        is not among outputs().
+        """
+        if not (control_enable & 1 and self.lock_done):
+            return 0
+        carrier = int(self.lock_carrier_sum >= (lock_config & 0xFFF) << 8)
+        timing = int(self.lock_timing_sum <= (lock_config >> 16 & 0xFFF) << 8)
+        return int((self.carrier_lock and not carrier) or (self.timing_lock and not timing))
+
     def clock(self, inputs):
         x = {}
         for name, (width, is_signed) in INPUT_WIDTHS.items():
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -12,6 +12,7 @@
 import gmsk
 import register_bank
 import tables
+from register_bank import REQUEST_LOCK_LOST
 from register_bank import (CARRIER_CODE_AIDED, CARRIER_FREQUENCY, CARRIER_SHIFTS,
                            CARRIER_TENTATIVE, CONTROL, DELAY_DROPS, IDENT, ISI, LIMITS,
                            LLR_DROPS, LOCK, OWED, STATUS, STATUS_CLEAR, SYMBOLS,
@@ -36,6 +37,7 @@
 STATUS_FALLBACK = 0x100
 STATUS_LLR_DROP = 0x200
 STATUS_STICKY = 0xF00
+STATUS_LOCK_LOST = 0x1000
 
 # LOCK values that set one lock bit alone, or clear CARRIER_LOCK. A carrier
 # threshold of 0xFFF and a timing threshold of 0 are out of reach of any
@@ -699,9 +701,144 @@
     return text
 
 
+RESTART_CYCLES = 8000
+RESET_AXIL_CYCLES = 6400
+
+# Request cycle of an event that its run places after a first model run
+NEVER = (1 << 24) - 1
+
+
+class WindowEvent:
+    """An event placed in the last cycle of a lock window.
+
+    The lock bits load at the end of that cycle. The window chosen is the
+    first from cycle earliest on, at an odd cycle, with CARRIER_LOCK set,
+    because the data path enters reset and a clear pulse reaches the status
+    registers only in odd cycles. The requests between indices lock_write,
+    request and follow are placed around it.
+    """
+
+    def __init__(self, case, earliest):
+        self.case = case
+        self.earliest = earliest
+        self.lock_write = None
+        self.request = None
+        self.follow = None
+        self.window_end = None
+        self.monitor = None
+
+    def run(self):
+        self.monitor = Monitor(self.case)
+        simulate(self.case, demodulator(self.case), self.monitor)
+        return self.monitor
+
+    def find(self):
+        # At full rate the window ends keep their parity, so one missing beat
+        # a little before moves them by a cycle
+        case = self.case
+        for attempt in range(4):
+            monitor = self.run()
+            ends = [c for c in range(self.earliest, case.cycles - 600)
+                    if monitor.window_done[c] and monitor.carrier_lock[c] and monitor.enabled[c]]
+            odd = [c for c in ends if c % 2 == 1]
+            if odd:
+                self.window_end = odd[0]
+                return
+            gap = self.earliest - 300 + attempt
+            case.sample_valid[gap] = 0
+        raise SystemExit("make_cases: %s: no window end with CARRIER_LOCK from cycle %d" % (
+            case.name, self.earliest))
+
+    def move(self, index, cycle):
+        request = self.case.requests[index]
+        self.case.requests[index] = (cycle,) + request[1:]
+
+    def place_follow(self, start):
+        for k, index in enumerate(range(self.follow, len(self.case.requests))):
+            if self.case.requests[index][0] == NEVER:
+                self.move(index, start + 20 * k)
+
+    def place_request(self, pulse=False):
+        """Moves a CONTROL or STATUS_CLEAR write to the window end."""
+        self.find()
+        end = self.window_end
+        if self.lock_write is not None:
+            self.move(self.lock_write, end - 120)
+        cycle = end - 8
+        for _ in range(6):
+            self.move(self.request, cycle)
+            monitor = self.run()
+            if pulse:
+                reached = monitor.first(monitor.lock_lost_clear, cycle, 1)
+            else:
+                reached = monitor.first(monitor.enabled, cycle, 0)
+                reached = None if reached is None else reached - 1
+            check(reached is not None, "%s: the request at %d has no effect" % (self.case.name, cycle))
+            if reached == end:
+                self.place_follow(end + 20)
+                return
+            cycle += end - reached
+        raise SystemExit("make_cases: %s: no request reaches cycle %d" % (self.case.name, end))
+
+    def place_axil_reset(self):
+        """Moves an AXI4-Lite reset until the data path enters reset at the window end."""
+        case = self.case
+        end = self.window_end
+        start = end - 4
+        for _ in range(6):
+            start |= 1
+            saved = list(case.axil_reset_n)
+            case.reset_axil(start, 8)
+            monitor = self.run()
+            case.axil_reset_n = saved
+            reached = monitor.first(monitor.enabled, start, 0)
+            check(reached is not None, "%s: the AXI4-Lite reset at %d has no effect" % (
+                case.name, start))
+            if reached - 1 == end:
+                case.reset_axil(start, 8)
+                self.place_follow(end + 20)
+                return
+            start += end - (reached - 1)
+        raise SystemExit("make_cases: %s: no AXI4-Lite reset reaches cycle %d" % (case.name, end))
+
+    def verify_held_off(self, result, monitor, label):
+        """CARRIER_LOCK set, its threshold missed, and the data path reset at
+        the window end, with LOCK_LOST left clear."""
+        case = self.case
+        end = self.window_end
+        check(monitor.window_done[end] and monitor.carrier_lock[end] and monitor.lock_loss[end],
+              "%s: cycle %d is not a window end at which CARRIER_LOCK would clear" % (case.name, end))
+        check(monitor.enabled[end] and not monitor.enabled[end + 1],
+              "%s: %s does not reset the data path at the end of cycle %d" % (case.name, label, end))
+        check(not monitor.lock_lost_event[end] and not any(monitor.lock_lost[end - 100:end + 100]),
+              "%s: %s sets LOCK_LOST" % (case.name, label))
+        status = reads_of(case, result, STATUS, after=end)[0]
+        check(not status & STATUS_LOCK_LOST, "%s: STATUS reads 0x%x after %s" % (
+            case.name, status, label))
+        return "  %s in window end %d, LOCK_LOST clear" % (label, end)
+
+
+def verify_lock_loss(case, result, monitor, start, read, name):
+    """A lock bit clears at a window end and LOCK_LOST rises with it."""
+    trace = monitor.carrier_lock if name == "CARRIER_LOCK" else monitor.timing_lock
+    lost = None
+    for c in range(start, read):
+        if trace[c] and not trace[c + 1]:
+            lost = c
+            break
+    check(lost is not None and monitor.window_done[lost] and monitor.enabled[lost + 1],
+          "%s: %s does not clear at a window end after cycle %d" % (case.name, name, start))
+    check(monitor.lock_lost_event[lost] and not monitor.lock_lost[lost] and monitor.lock_lost[lost + 1],
+          "%s: LOCK_LOST does not rise as %s clears in cycle %d" % (case.name, name, lost))
+    status = reads_of(case, result, STATUS, after=read)[0]
+    check(status & STATUS_LOCK_LOST, "%s: STATUS reads 0x%x after the %s loss" % (
+        case.name, status, name))
+    return "  %s lost in %d, LOCK_LOST" % (name, lost)
+
+
 def restart():
-    case = Case("restart", 6600, round_trip=180)
-    case.beats = signal(6600, seed=14)
+    case = Case("restart", RESTART_CYCLES, round_trip=180)
+    case.beats = signal(RESTART_CYCLES, seed=14)
     configure(case, START, ENABLE | CODE_AIDED)
     case.samples(START)
 
@@ -734,12 +871,31 @@
     case.write(5950, LOCK, LOCK_DEFAULT)
     status_reads(case, 6400)
 
+    # A disable that resets the data path at a window end at which
+    # CARRIER_LOCK would clear, placed by place_restart()
+    case.write(6500, STATUS_CLEAR, STATUS_LOCK_LOST)
+    case.window_event = WindowEvent(case, 6700)
+    case.window_event.lock_write = len(case.requests)
+    case.write(NEVER, LOCK, LOCK_CARRIER_LOST)
+    case.window_event.request = len(case.requests)
+    case.write(NEVER, CONTROL, AUTO_CODE_AIDED)
+    case.window_event.follow = len(case.requests)
+    case.read(NEVER, STATUS)
+    case.write(NEVER, LOCK, LOCK_DEFAULT)
+    case.write(NEVER, CONTROL, ENABLE | AUTO_CODE_AIDED)
+    status_reads(case, RESTART_CYCLES - 200)
+
     # The decoder holds off across the disable and the AXI4-Lite reset
-    case.place = place_restart_stalls
+    case.place = place_restart
     case.verify = verify_restart
     return case
 
 
+def place_restart(case):
+    place_restart_stalls(case)
+    case.window_event.place_request()
+
+
 def place_restart_stalls(case, lead=6, length=40):
     """Lowers tready from a few cycles before each data-path disable."""
     monitor = Monitor(case)
@@ -771,7 +927,8 @@
                 if restart <= cycle <= locked and result.llr_cycles[number] >= restart]
     check(len(arrivals) >= 100, "%s: %d soft symbols before the lock after the enable" % (
         case.name, len(arrivals)))
-    return text + " after %d soft symbols" % len(arrivals)
+    text += " after %d soft symbols" % len(arrivals)
+    return text + case.window_event.verify_held_off(result, monitor, "the disable")
 
 
 def round_trip(symbols):
@@ -931,6 +1088,13 @@
     check(again is not None and again < 1201 and all(monitor.mode[again:1201]),
           "%s: code-aided mode does not return before the core reset" % case.name)
     text = "  CARRIER_LOCK clear in %d, FALLBACK, code-aided again from %d" % (lost, again)
+    text += verify_lock_loss(case, result, monitor, 700, 950, "CARRIER_LOCK")
+
+    # The core reset clears LOCK_LOST
+    check(monitor.lock_lost[1200], "%s: LOCK_LOST clear before the core reset" % case.name)
+    status = reads_of(case, result, STATUS, after=1205)[0]
+    check(not status & STATUS_LOCK_LOST, "%s: STATUS reads 0x%x after the core reset" % (
+        case.name, status))
 
     values = (reads_of(case, result, CONTROL, after=1205)[:1]
               + reads_of(case, result, IDENT, after=1205)[:1])
@@ -962,8 +1126,8 @@
 
 
 def reset_axil():
-    case = Case("reset_axil", 5200, round_trip=150)
-    case.beats = signal(5200, seed=18)
+    case = Case("reset_axil", RESET_AXIL_CYCLES, round_trip=150)
+    case.beats = signal(RESET_AXIL_CYCLES, seed=18)
     configure(case, START, ENABLE | AUTO_CODE_AIDED, extra={LOCK: LOCK_TIMING_ONLY})
     case.samples(START)
 
@@ -1003,10 +1167,33 @@
     case.reset_axil(2701, 8)
     configure(case, 2709, ENABLE | CODE_AIDED)
     status_reads(case, 5000)
+
+    # An AXI4-Lite reset that resets the data path at a window end with
+    # CARRIER_LOCK set. The reset returns LOCK to its default, so the window
+    # before is made of zero samples, which no carrier threshold accepts.
+    # place_reset_axil() places both.
+    case.write(5100, STATUS_CLEAR, STATUS_LOCK_LOST)
+    case.window_event = WindowEvent(case, 5400)
+    case.window_event.follow = len(case.requests)
+    case.read(NEVER, STATUS)
+    configure(case, NEVER, ENABLE | CODE_AIDED)
+    status_reads(case, RESET_AXIL_CYCLES - 200)
+    case.place = place_reset_axil
     case.verify = verify_reset_axil
     return case
 
 
+def place_reset_axil(case):
+    event = case.window_event
+    event.find()
+    beats = event.monitor.beats
+    first = beats[event.window_end - 280]
+    last = beats[event.window_end]
+    case.beats[first:last] = [0] * (last - first)
+    event.zero_beats = (first, last)
+    event.place_axil_reset()
+
+
 def verify_reset_axil(case, result, monitor):
     text = verify_auto_entry(case, monitor, 0, 1201)
     values = (reads_of(case, result, CONTROL, after=1209)[:1]
@@ -1014,7 +1201,14 @@
     check(values == [0, register_bank.IDENT_VALUE],
           "%s: CONTROL and IDENT after the AXI4-Lite reset read %s" % (
               case.name, ", ".join("0x%08x" % (value & 0xFFFF_FFFF) for value in values)))
-    return text
+
+    # The timing loss at the window end after LOCK_CARRIER_ONLY is real, and
+    # the AXI4-Lite reset keeps LOCK_LOST
+    text += verify_lock_loss(case, result, monitor, 600, 820, "TIMING_LOCK")
+    status = reads_of(case, result, STATUS, after=1209)[0]
+    check(status & STATUS_LOCK_LOST, "%s: STATUS reads 0x%x after the AXI4-Lite reset" % (
+        case.name, status))
+    return text + case.window_event.verify_held_off(result, monitor, "the AXI4-Lite reset")
 
 
 def verify_auto_entry(case, monitor, start, stop):
@@ -1138,12 +1332,46 @@
     case.write(2400, CONTROL, ENABLE | FLUSH)
     case.read(2402, STATUS)
     status_reads(case, 2900)
+
+    # LOCK_LOST set and cleared in the same core cycle, then cleared alone,
+    # placed by place_registers()
+    case.window_event = WindowEvent(case, 3150)
+    case.window_event.lock_write = len(case.requests)
+    case.write(NEVER, LOCK, LOCK_CARRIER_LOST)
+    case.window_event.request = len(case.requests)
+    case.write(NEVER, STATUS_CLEAR, STATUS_LOCK_LOST)
+    case.window_event.follow = len(case.requests)
+    case.read(NEVER, STATUS)
+    case.write(NEVER, LOCK, LOCK_DEFAULT)
+    case.write(NEVER, STATUS_CLEAR, STATUS_LOCK_LOST)
+    case.read(NEVER, STATUS)
+
     case.read(3600, TIMING_FREQUENCY)
     status_reads(case, 4300)
-    case.verify = verify_clock_offset
+    case.place = place_registers
+    case.verify = verify_registers
     return case
 
 
+def place_registers(case):
+    case.window_event.place_request(pulse=True)
+
+
+def verify_registers(case, result, monitor):
+    event = case.window_event
+    end = event.window_end
+    check(monitor.lock_lost_event[end] and monitor.lock_lost_clear[end],
+          "%s: no lock loss and LOCK_LOST clear together in cycle %d" % (case.name, end))
+    check(not monitor.lock_lost[end] and monitor.lock_lost[end + 1],
+          "%s: LOCK_LOST does not rise at the end of cycle %d" % (case.name, end))
+    reads = reads_of(case, result, STATUS, after=end)
+    check(len(reads) >= 2 and reads[0] & STATUS_LOCK_LOST and not reads[1] & STATUS_LOCK_LOST,
+          "%s: STATUS reads %s after the set and clear" % (
+              case.name, ", ".join("0x%x" % value for value in reads[:2])))
+    return verify_clock_offset(case, result, monitor) + (
+        "  LOCK_LOST set and cleared in cycle %d, set" % end)
+
+
 # ----------------------------------------------------------------------------
 # Generation
 # ----------------------------------------------------------------------------
@@ -1212,6 +1440,13 @@
         self.carrier_lock = []
         self.timing_lock = []
         self.fallback = []
+        self.window_done = []
+        self.lock_loss = []
+        self.lock_lost_event = []
+        self.lock_lost = []
+        self.lock_lost_clear = []
+        self.beats = []
+        self.accepted_beats = 0
         self.flushes = []
         self.since_restart = 0
         self.busy = 0
@@ -1331,6 +1566,18 @@
         self.timing_lock.append(recovery["timing_lock"])
         self.fallback.append(line["fallback_event"])
 
+        # Lock loss, with and without ENABLE, and the LOCK_LOST clear pulse
+        bank = model.register_bank
+        config = bank.outputs()
+        self.window_done.append(model.recovery.lock_done)
+        self.lock_loss.append(model.recovery.lock_lost_event(config["lock_config"], 1))
+        self.lock_lost_event.append(model.recovery.lock_lost_event(config["lock_config"],
+                                                                   config["control_enable"]))
+        self.lock_lost.append(bank.sticky[REQUEST_LOCK_LOST])
+        self.lock_lost_clear.append(bank.requests >> REQUEST_LOCK_LOST & ~bank.seen >> REQUEST_LOCK_LOST & 1)
+        self.beats.append(self.accepted_beats)
+        self.accepted_beats += inputs["s_axis_sample_tvalid"] & outputs["s_axis_sample_tready"]
+
         # Flushes, with the block position of the last real symbol before each
         busy = detector["flush_busy"]
         if busy and not self.busy:
diff -ruN a/model/register_bank.py b/model/register_bank.py
--- a/model/register_bank.py
+++ b/model/register_bank.py
@@ -33,7 +33,7 @@
 OWED = 0x44
 IDENT = 0x48
 
-IDENT_VALUE = 0x5346_0002
+IDENT_VALUE = 0x5346_0003
 
 # Configuration registers: name, reset value, stored bits
 CONFIG = {
@@ -60,12 +60,14 @@
 REQUEST_LLR_DROPS = 5
 REQUEST_DELAY_DROPS = 6
 REQUEST_SYMBOLS = 7
+REQUEST_LOCK_LOST = 8
 
 STICKY_EVENTS = {
     REQUEST_FALLBACK: "fallback_event",
     REQUEST_LLR_DROP: "llr_drop_event",
     REQUEST_DELAY_DROP: "delay_drop_event",
     REQUEST_LATE: "late_event",
+    REQUEST_LOCK_LOST: "lock_lost_event",
 }
 
 INPUT_WIDTHS = {
@@ -90,6 +92,7 @@
     "llr_drop_event": 1,
     "delay_drop_event": 1,
     "symbol_detected": 1,
+    "lock_lost_event": 1,
     "carrier_frequency": 32,
     "timing_frequency": 32,
     "owed_count": 11,
@@ -193,7 +196,8 @@
                     | self.sticky[REQUEST_FALLBACK] << 8
                     | self.sticky[REQUEST_LLR_DROP] << 9
                     | self.sticky[REQUEST_DELAY_DROP] << 10
-                    | self.sticky[REQUEST_LATE] << 11)
+                    | self.sticky[REQUEST_LATE] << 11
+                    | self.sticky[REQUEST_LOCK_LOST] << 12)
         values = {
             LLR_DROPS: self.llr_drops,
             DELAY_DROPS: self.delay_drops,
@@ -252,6 +256,7 @@
                 requests |= 1 << REQUEST_FLUSH
             if offset == STATUS_CLEAR:
                 requests |= (data >> 8 & 0xF) << REQUEST_FALLBACK
+                requests |= (data >> 12 & 1) << REQUEST_LOCK_LOST
             if offset == LLR_DROPS:
                 requests |= 1 << REQUEST_LLR_DROPS
             if offset == DELAY_DROPS:
diff -ruN a/model/swordfish_demod.py b/model/swordfish_demod.py
--- a/model/swordfish_demod.py
+++ b/model/swordfish_demod.py
@@ -145,6 +145,8 @@
             "llr_drop_event": llr["llr_dropped"],
             "delay_drop_event": line["delay_drop_event"],
             "symbol_detected": detector["llr_valid"],
+            "lock_lost_event": self.recovery.lock_lost_event(bank["lock_config"],
+                                                             bank["control_enable"]),
             "carrier_frequency": recovery["carrier_frequency"],
             "timing_frequency": recovery["timing_frequency"],
             "owed_count": line["owed_count"],
diff -ruN a/model/vectors_carrier_timing_recovery.py b/model/vectors_carrier_timing_recovery.py
--- a/model/vectors_carrier_timing_recovery.py
+++ b/model/vectors_carrier_timing_recovery.py
@@ -23,13 +23,13 @@
     "code_aided_mode",
     "carrier_tentative_gains", "carrier_code_aided_gains",
     "timing_tentative_gains", "timing_code_aided_gains",
-    "carrier_shifts", "timing_shifts", "lock_config",
+    "carrier_shifts", "timing_shifts", "lock_config", "control_enable",
 ]
 
 OUTPUTS = [
     "detector_valid", "detector_y0", "detector_w1_q",
     "timing_frequency", "timing_adjust", "timing_adjust_valid",
-    "carrier_frequency", "carrier_lock", "timing_lock",
+    "carrier_frequency", "carrier_lock", "timing_lock", "lock_lost_event",
 ]
 
 RTL = [
@@ -76,6 +76,7 @@
         self.rng = random.Random(seed)
         self.index = 0
         self.decisions = [0] * 6
+        self.enable = 1
         self.config = {}
         self.new_segment()
 
@@ -144,6 +145,15 @@
             name = rng.choice(list(self.config))
             self.config[name] = rng.getrandbits(32)
         x.update(self.config)
+
+        # ENABLE low for a few cycles now and then, window ends included
+        if self.enable == 1 and rng.random() < 0.003:
+            self.enable = -rng.randrange(1, 300)
+        elif self.enable < 0:
+            self.enable += 1
+            if self.enable == 0:
+                self.enable = 1
+        x["control_enable"] = int(self.enable > 0)
         return x
 
 
@@ -189,6 +199,7 @@
             "carrier_shifts": 0,
             "timing_shifts": 0,
             "lock_config": 0x00C8_0080,
+            "control_enable": 1,
         }
         for name in ("z0_i", "z0_q", "z1_i", "z1_q", "zd_i", "zd_q",
                      "pair_z0_i", "pair_z0_q", "pair_zd_i", "pair_zd_q"):
@@ -225,7 +236,7 @@
     stimulus = Stimulus(seed)
     sequence = mode_switch_stimulus(seed)
     mode_outputs = []
-    counts = {"adjust": 0, "lock_changes": 0, "saturated": 0}
+    counts = {"adjust": 0, "lock_changes": 0, "saturated": 0, "lock_lost": 0, "disabled_losses": 0}
     previous_lock = (0, 0)
     with open(path, "w") as handle:
         handle.write("%08x\n" % cycles)
@@ -234,6 +245,9 @@
             if not x["rst_n"]:
                 model.reset()
             y = model.outputs()
+            y["lock_lost_event"] = model.lock_lost_event(x["lock_config"], x["control_enable"])
+            counts["lock_lost"] += y["lock_lost_event"]
+            counts["disabled_losses"] += model.lock_lost_event(x["lock_config"], 1) and not x["control_enable"]
             if cycle < len(sequence):
                 mode_outputs.append(y)
             model.clock(x)
@@ -285,6 +299,8 @@
     counts = write_vectors(vectors, args.cycles, args.seed)
     print("vectors %s: %d cycles, %d corrections, %d lock changes, %d cycles with f_c saturated"
           % (vectors, args.cycles, counts["adjust"], counts["lock_changes"], counts["saturated"]))
+    print("lock losses: %d events, %d more held off by ENABLE low" % (
+        counts["lock_lost"], counts["disabled_losses"]))
     failures, dropped, switching_pair = counts["mode"]
     print("mode switches: switching pair %s, %d errors of the other source dropped, %d cycles against the rule"
           % ("counted" if switching_pair else "lost", dropped, len(failures)))
diff -ruN a/model/vectors_register_bank.py b/model/vectors_register_bank.py
--- a/model/vectors_register_bank.py
+++ b/model/vectors_register_bank.py
@@ -21,7 +21,7 @@
     ("s_axil_araddr", 8), ("s_axil_arvalid", 1), ("s_axil_rready", 1),
     ("carrier_lock", 1), ("timing_lock", 1), ("code_aided_mode", 1), ("flush_busy", 1),
     ("fallback_event", 1), ("late_event", 1), ("llr_drop_event", 1),
-    ("delay_drop_event", 1), ("symbol_detected", 1),
+    ("delay_drop_event", 1), ("symbol_detected", 1), ("lock_lost_event", 1),
     ("carrier_frequency", 32), ("timing_frequency", 32), ("owed_count", 11),
 ]
 
@@ -71,7 +71,7 @@
         if offset == rb.CONTROL:
             data = rnd.getrandbits(4) | (data & ~0xFF & 0xFFFFFFFF)
         if offset == rb.STATUS_CLEAR:
-            data = rnd.getrandbits(4) << 8
+            data = rnd.getrandbits(5) << 8
         strobe = 0xF if rnd.random() < 0.7 else rnd.getrandbits(4)
         self.aw = [rnd.randint(0, profile["skew"]), offset]
         self.w = [rnd.randint(0, profile["skew"]), data, strobe]
@@ -152,6 +152,8 @@
     levels = {"carrier_lock": 0, "timing_lock": 0, "code_aided_mode": 0, "flush_busy": 0,
               "carrier_frequency": 0, "timing_frequency": 0, "owed_count": 0}
     idents = 0
+    lock_lost_reads = [0, 0]
+    together = 0
     cycle = 0
 
     for _, cycles, profile in PROFILES:
@@ -193,6 +195,13 @@
             events = {name: 1 if rng.random() < profile["event"] else 0
                       for name in ("fallback_event", "late_event", "llr_drop_event",
                                    "delay_drop_event")}
+
+            # A lock loss comes at most once a window, so it is rare here,
+            # but it often meets its own clear pulse, where the set must win
+            clear = (model.requests & ~model.seen) >> rb.REQUEST_LOCK_LOST & 1
+            share = 0.5 if clear else profile["event"] / 8
+            events["lock_lost_event"] = 1 if rng.random() < share else 0
+            together += clear & events["lock_lost_event"]
             events["symbol_detected"] = 1 if rng.random() < max(profile["event"], 0.5) else 0
 
             inputs = {"axil_edge": axil_edge, "axil_reset_n": axil_reset_n,
@@ -207,12 +216,14 @@
                 if outputs["s_axil_rdata"] != rb.IDENT_VALUE:
                     raise SystemExit(f"cycle {cycle}: IDENT read {outputs['s_axil_rdata']:08x}")
                 idents += 1
+            if outputs["s_axil_rvalid"] and master.reads and master.reads[0] & 0xFC == rb.STATUS:
+                lock_lost_reads[outputs["s_axil_rdata"] >> 12 & 1] += 1
             if axil_edge and axil_reset_n:
                 master.observe(axil_values, outputs)
             rows.append((inputs, outputs))
             model.clock(inputs)
             cycle += 1
-    return rows, idents
+    return rows, idents, lock_lost_reads, together
 
 
 def main():
@@ -222,11 +233,13 @@
     args = parser.parse_args()
     os.makedirs(args.out, exist_ok=True)
 
-    rows, idents = run(args.seed)
+    rows, idents, lock_lost_reads, together = run(args.seed)
     write_vectors(args.out, "stimulus.hex", INPUTS, [row[0] for row in rows])
     write_vectors(args.out, "expected.hex", OUTPUTS, [row[1] for row in rows])
     write_cycles(args.out, len(rows))
     print(f"register_bank vectors: {len(rows)} cycles in {args.out}, {idents} IDENT reads")
+    print(f"STATUS reads: {lock_lost_reads[1]} with LOCK_LOST set, {lock_lost_reads[0]} with it clear, "
+          f"{together} lock losses with their clear pulse")
     return 0
 
 
