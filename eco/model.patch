diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -5,7 +5,8 @@
 written from the specification and the interface description. It uses Python
 integers only, so every ``round_shift``, ``sat`` and ``>>>`` is exact.
 ``SECOND_ORDER_TERMS`` is the argument ``k`` (default 8). INFO reads ``k`` in
-bits 3:0 and the constant ``REVISION`` in bits 7:4, which is 0 in release 2.1.
+bits 3:0 and the argument ``revision`` in bits 7:4, by default the constant
+``REVISION``, which is 1 in release 2.2 (0 in release 2.1).
 
 For each ``clk`` cycle the model takes ``rst_n``, ``s_axil_aresetn``,
 ``cr_valid``, ``cr_sym_a``, ``cr_sym_b`` and the AXI4-Lite inputs, and gives
@@ -117,6 +118,14 @@
 ``core_rst`` clears both bits, and the slave reset leaves them.
 ``update_log`` keeps the deltas of each marked update by edge.
 
+``PHASE_OFF`` (release 2.2) is one bit for the macro, read back in bit 1 of
+``CONTROL`` of both carriers. A write to ``CONTROL`` A with strobe 0 sets it
+to data bit 1 at the landing edge, together with ``FREEZE`` A, and a write to
+``CONTROL`` B leaves it. ``core_rst`` clears it, and the slave reset leaves
+it. A marked word that reaches cycle 16 at an edge before which ``PHASE_OFF``
+is 1 raises no ``cr_phase_valid``, and its phase errors still advance. The
+model gives such a word as ``phase_held`` in its outputs.
+
 ``dm_valid`` and ``cr_phase_valid`` are registers set by a marked word that
 advances. A word captured at edge ``c+2`` would advance at edge ``c+3``, on
 which ``core_rst`` rises, and would show its valid while ``core_rst`` is 1.
@@ -139,6 +148,19 @@
 confirms each case, and a read expected to return a given value carries it
 in ``expect``.
 
+A line of ``expect.hex`` holds, from the left, a digit of flags (bit 3 the
+cycle is compared, bit 2 ``dm_valid``, bit 1 ``cr_phase_valid``, bit 0 a word
+held back by ``PHASE_OFF``), ``dm_sym_a``, ``dm_sym_b``, ``cr_phase_err_a``
+and ``cr_phase_err_b``. The phase errors are given when bit 1 or bit 0 is
+set.
+
+The runs of release 2.2, ``phase_off`` and ``phase_reset``, each follow a run
+of release 2.1 in one simulation (``+test=latency +then=phase_off`` and
+``+test=first_word +then=phase_reset``), because the sign-off command allows
+twelve runs. The runs of release 2.1 are written with ``REVISION`` at 0, so
+that their vectors stay as committed, and the testbench checks every INFO
+read against the revision of the RTL that it runs.
+
 A run that holds a ready low also gets ``ready.hex``, with ``s_axil_bready``
 in bit 1 and ``s_axil_rready`` in bit 0 of each cycle's digit, and sets bit 0
 of the flags in ``meta.hex``. In ``axi.hex`` bit 3 of the kind marks a
@@ -158,6 +180,9 @@
 
    python3 model/gen_cases.py [--k K] [--out tests/cases] [--only NAME ...]
 
+The patched generator of release 2.2 is run on the copy that ``make
+eco-source`` writes, and writes its runs into that copy's ``tests/cases``.
+
 The symbols are 16-QAM at levels -96, -32, 32 and 96, passed through a
 channel that rotates each carrier by a moving mean of the other carrier's
 intensity, compresses its gain with its own intensity and adds noise, then
@@ -227,6 +252,21 @@
                                      write and a read raised before and after
                                      each reset
 random_start_2 2768    2324          the same with seed 2
+phase_off      8621    8169          ``PHASE_OFF`` set and cleared in full
+                                     traffic with reads at and one ``aclk``
+                                     edge after the handshake, set for a
+                                     whole workload, written in stalls and
+                                     under random stalls, ``CONTROL`` B and
+                                     the other registers of A written beside
+                                     it, strobe 0 low, each combination with
+                                     ``FREEZE`` A, INFO
+phase_reset    2614    2330          ``PHASE_OFF`` cleared by ``rst_n`` alone
+                                     in traffic and with ``cr_valid`` low and
+                                     by both resets, kept by
+                                     ``s_axil_aresetn`` alone, a clear
+                                     accepted as ``s_axil_aresetn`` falls,
+                                     ``rst_n`` falling 1 to 4 edges before
+                                     the handshake of a set
 ============== ======= ============= =========================================
 
 ``random_start_1`` and ``random_start_2`` are seeds 1 and 2 of one run, which
@@ -235,5 +275,5 @@
 ``rst_n``. Seed 2 resets the core, then both, then the slave, with
 ``s_axil_aresetn`` falling 3 cycles after ``rst_n``.
 
-The runs total 49,963 cycles, and the generator takes about 46 s for all of
+The runs total 61,198 cycles, and the generator takes about 60 s for all of
 them, most of it in the runs of the model that choose the pinned writes.
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -163,6 +163,7 @@
         self.settled = 0
         self.holds = []
         self.pins = []
+        self.phase_resets = []
 
     @property
     def now(self):
@@ -1104,6 +1105,170 @@
     return s
 
 
+def phase_write(s, value, reader, later, tag="phase write"):
+    """A CONTROL A write in full traffic, read back on carrier reader at its handshake or one aclk edge later."""
+    s.settle(valid=True)
+    if s.now % 2:
+        s.traffic(1)
+    begin = s.now
+    write = s.write(address("a", "CONTROL"), value, at=begin, tag=tag)
+    read = s.read(address(reader, "CONTROL"), at=begin + 2 * later, tag=f"phase read {'after' if later else 'at'} write")
+    read.write = write
+    s.traffic(20)
+    return write
+
+
+def phase_stall_write(s, value, landing):
+    """A CONTROL A write that lands in a stall of 40 cycles, landing cycles after the stall starts."""
+    s.settle(valid=True)
+    if s.now % 2:
+        s.traffic(1)
+    begin = s.now
+    write = s.write(address("a", "CONTROL"), value, at=begin + landing - 6, tag="phase write in stall")
+    write.edge = begin + landing
+    s.read(address("a", "CONTROL"), at=begin + landing - 4, tag="phase read in stall", expect=value)
+    s.stall(40)
+    s.traffic(60)
+
+
+def build_phase_off(k):
+    s = Scenario("phase_off", 1212, k)
+    rng = s.rng
+    s.start()
+    for carrier in "ab":
+        s.read(address(carrier, "INFO"), tag="info", expect=vm.REVISION << 4 | k)
+    s.adapt(step=0x0201)
+    s.settle()
+    s.traffic(300)
+
+    # set and cleared in full traffic, read back at the write's handshake and one aclk edge after it
+    for value, reader, later in ((2, "a", 0), (0, "b", 1), (2, "b", 1), (0, "a", 0)):
+        phase_write(s, value, reader, later)
+        s.traffic(60)
+
+    # set for a whole workload, with the coefficients read while it holds
+    phase_write(s, 2, "a", 1, tag="phase write workload")
+    s.traffic(1800)
+    s.read_all()
+    s.traffic(1800)
+    phase_write(s, 0, "b", 0, tag="phase write workload")
+    s.traffic(100)
+
+    # written in stalls, in the middle and at the last edge before the traffic resumes
+    for value, landing in ((2, 12), (0, 12), (2, 40), (0, 40)):
+        phase_stall_write(s, value, landing)
+
+    # toggled under random stalls
+    for number in range(12):
+        s.write(address("a", "CONTROL"), 2 * (1 - number % 2), tag="phase toggle")
+        s.traffic(rng.randint(20, 60), probability=0.6)
+    s.settle(valid=True)
+
+    # 0x3 at A, then 0x1 and 0x0 at B, which leave PHASE_OFF set
+    for target, value, reads in (("a", 3, (("a", 3), ("b", 2))), ("b", 1, (("b", 3), ("a", 3))),
+                                 ("b", 0, (("b", 2), ("a", 3)))):
+        last = s.write(address(target, "CONTROL"), value, tag="phase write beside")
+        for carrier, expect in reads:
+            last = s.read(address(carrier, "CONTROL"), after=last, tag="phase read beside", expect=expect)
+        s.traffic(100)
+    s.settle(valid=True)
+
+    # writes to the other registers of A, with bit 1 clear while PHASE_OFF is set and with bit 1 set while it is clear
+    for control, data in ((3, 0x0000), (0, 0x0202)):
+        last = s.write(address("a", "CONTROL"), control)
+        for name in ("STEP", "STATUS", "C_IM", "D1_RE"):
+            value = data | (0x0201 if name == "STEP" else 0)
+            last = s.write(address("a", name), value, after=last, tag="phase write elsewhere")
+        s.read(address("a", "CONTROL"), after=last, tag="phase read elsewhere", expect=control)
+        s.settle(valid=True)
+        s.traffic(60)
+
+    # strobe 0 low changes neither bit
+    last = None
+    for value, strobe, expect in ((3, 0xE, 0), (3, 0x2, 0), (2, 0x1, 2), (1, 0xE, 2), (0, 0xE, 2), (3, 0xF, 3),
+                                  (0, 0xE, 3), (0, 0x1, 0)):
+        last = s.write(address("a", "CONTROL"), value, strobe, after=last, tag="phase write strobe")
+        last = s.read(address("a", "CONTROL"), after=last, tag="phase read strobe", expect=expect)
+    s.settle(valid=True)
+    s.traffic(40)
+
+    # FREEZE A and PHASE_OFF in each combination, with parts of A read at both ends of each
+    parts = [(0, 0), (1, 1), (k, 0), (k + 1, 1)]
+    for value in (1, 2, 3, 0):
+        s.write(address("a", "CONTROL"), value, tag=f"phase combination {value}")
+        s.settle(valid=True)
+        for index, part in parts:
+            s.read(coef_address("a", index, part, k), tag=f"phase combination {value} first")
+        s.traffic(300)
+        for index, part in parts:
+            s.read(coef_address("a", index, part, k), tag=f"phase combination {value} last")
+        s.settle(valid=True)
+    return s
+
+
+def build_phase_reset(k):
+    s = Scenario("phase_reset", 1313, k)
+    s.start()
+    s.adapt(step=0x0201)
+    s.settle()
+    s.traffic(300)
+
+    # rst_n alone in traffic, rst_n alone with cr_valid low throughout, and both resets
+    for core, axi, valid in ((True, False, True), (True, False, False), (True, True, True)):
+        s.write(address("a", "CONTROL"), 2)
+        s.settle(valid=True)
+        s.traffic(40)
+        if not valid:
+            s.idle(20)
+        s.phase_resets.append(s.now)
+        s.reset(core=core, axi=axi, valid=valid)
+        if not valid:
+            s.idle(30)
+        for carrier in "ab":
+            s.read(address(carrier, "CONTROL"), at=s.now, tag="phase read after reset", expect=1)
+        s.traffic(100)
+        s.adapt(step=0x0201)
+        s.settle(valid=True)
+        s.traffic(100)
+
+    # s_axil_aresetn alone leaves PHASE_OFF set
+    s.write(address("a", "CONTROL"), 2)
+    s.settle(valid=True)
+    s.traffic(40)
+    s.reset(core=False)
+    for carrier in "ab":
+        s.read(address(carrier, "CONTROL"), at=s.now, tag="phase read after slave reset", expect=2)
+    s.traffic(200)
+
+    # a clear accepted as s_axil_aresetn falls lands
+    s.settle(valid=True)
+    if s.now % 2:
+        s.traffic(1)
+    begin = s.now
+    s.write(address("a", "CONTROL"), 0, at=begin, tag="phase write at slave reset")
+    s.traffic(3)
+    s.reset(core=False)
+    s.read(address("a", "CONTROL"), at=s.now, tag="phase read after slave reset", expect=0)
+    s.traffic(100)
+    s.settle(valid=True)
+
+    # rst_n falling 1 to 4 edges before the handshake of a set; at 4 the write waits for the reset to end
+    for offset in (1, 2, 3, 4):
+        s.traffic(40)
+        begin = s.now + 6 + (s.now & 1)
+        s.write(address("a", "CONTROL"), 2, at=begin, tag=f"phase write crossing {offset}")
+        s.traffic(begin + 4 - offset - s.now)
+        s.reset(axi=False)
+        s.traffic(40)
+        for carrier, late in (("a", 2), ("b", 3)):
+            s.read(address(carrier, "CONTROL"), tag="phase read after crossing", expect=late if offset == 4 else 1)
+        s.settle(valid=True)
+        s.adapt(step=0x0201)
+        s.settle(valid=True)
+    s.traffic(60)
+    return s
+
+
 RUNS = [
     ("workload", build_workload),
     ("stalls", build_stalls),
@@ -1119,6 +1284,16 @@
     ("random_start_2", lambda k: build_random_start(k, 2)),
 ]
 
+# runs of release 2.2, which the testbench appends to runs of 2.1
+PHASE_RUNS = [
+    ("phase_off", build_phase_off),
+    ("phase_reset", build_phase_reset),
+]
+
+# The runs of release 2.1 read INFO as that release gave it, so that their vectors stay as committed. The testbench
+# checks INFO against the revision of the RTL that it runs.
+RELEASED_REVISION = 0
+
 
 def resolve_pins(scenario, readies):
     """Choose the part and value of each pinned write from a run of the model up to its edges."""
@@ -1152,11 +1327,12 @@
         check = int(cycle >= first_check)
         dm_valid = out["dm_valid"] if check else 0
         phase_valid = out["cr_phase_valid"] if check else 0
+        phase_held = out["phase_held"] if check else 0
         sym_a = out["dm_sym_a"] if dm_valid else 0
         sym_b = out["dm_sym_b"] if dm_valid else 0
-        err_a = out["cr_phase_err_a"] if phase_valid else 0
-        err_b = out["cr_phase_err_b"] if phase_valid else 0
-        flags = check << 3 | dm_valid << 2 | phase_valid << 1
+        err_a = out["cr_phase_err_a"] if phase_valid or phase_held else 0
+        err_b = out["cr_phase_err_b"] if phase_valid or phase_held else 0
+        flags = check << 3 | dm_valid << 2 | phase_valid << 1 | phase_held
         expect.append(f"{flags:01x}{sym_a:016x}{sym_b:016x}{err_a:03x}{err_b:03x}")
 
     operations = sorted(scenario.operations, key=lambda op: (op.start, scenario.operations.index(op)))
@@ -1266,6 +1442,7 @@
         if changed != 12:
             problems.append(f"first changed output is word {changed}, not 12")
     problems += check_status(scenario, model)
+    problems += check_phase(scenario, expected)
     if problems:
         raise AssertionError(f"{scenario.name}: " + "; ".join(problems))
 
@@ -1303,7 +1480,7 @@
         if op.tag == "beside status" and op.resp != vm.SLVERR:
             problems.append(f"{op.kind} at {op.address:#04x} answered {op.resp}, not SLVERR")
         if hasattr(op, "expect") and (op.dropped or op.read_data != op.expect):
-            problems.append(f"STATUS read at {op.handshake} ({op.tag or 'untagged'}) returned "
+            problems.append(f"read of {op.address:#04x} at {op.handshake} ({op.tag or 'untagged'}) returned "
                             f"{'nothing' if op.dropped else hex(op.read_data)}, not {op.expect:#x}")
         if hasattr(op, "edge") and op.handshake != op.edge - 2:
             problems.append(f"{op.tag} has its handshake at {op.handshake}, not {op.edge - 2}")
@@ -1321,6 +1498,91 @@
     return problems
 
 
+def phase_words(expected, first, last):
+    """Phase words shown and held back in cycles first to last - 1."""
+    shown = sum(out["cr_phase_valid"] for out in expected[first:last])
+    held = sum(out["phase_held"] for out in expected[first:last])
+    return shown, held
+
+
+def first_phase_word(expected, first):
+    """Cycle of the first phase word at or after first, and whether it was shown."""
+    cycle = next(c for c in range(first, len(expected)) if expected[c]["cr_phase_valid"] or expected[c]["phase_held"])
+    return cycle, bool(expected[cycle]["cr_phase_valid"])
+
+
+def check_phase(scenario, expected):
+    """PHASE_OFF writes meet words at the edges around their landing, and each run holds its PHASE_OFF cases."""
+    if not scenario.name.startswith("phase"):
+        return ["PHASE_OFF set in a run of release 2.1"] if any(out["phase_off"] for out in expected) else []
+    problems = []
+    ops = scenario.operations
+    writes = [op for op in ops if op.kind == "write" and op.tag.startswith("phase write")]
+    for op in writes:
+        if op.tag in ("phase write", "phase write workload", "phase write in stall"):
+            landing = op.handshake + 2
+            new = op.data >> 1 & 1
+            if op.start != op.earliest or expected[landing - 1]["phase_off"] == new \
+                    or expected[landing]["phase_off"] != new:
+                problems.append(f"{op.tag} at {op.start} does not change PHASE_OFF to {new} at edge {landing}")
+                continue
+        if op.tag in ("phase write", "phase write workload"):
+            kinds = [expected[landing]["phase_held"], expected[landing + 1]["cr_phase_valid"]]
+            if new:
+                kinds = [expected[landing]["cr_phase_valid"], expected[landing + 1]["phase_held"]]
+            if not all(kinds):
+                problems.append(f"{op.tag} at {op.start} has no word on the old side at edge {landing} and the new "
+                                f"side at edge {landing + 1}")
+        if op.tag == "phase write in stall":
+            enabled = [scenario.stimulus[cycle][2] for cycle in (landing - 2, landing - 1)]
+            cycle, shown = first_phase_word(expected, landing + 1)
+            if any(enabled) or shown == bool(new):
+                problems.append(f"{op.tag} landing at {landing} is not in a stall, or the word at {cycle} ignores it")
+        if op.tag == "phase write at slave reset" and (op.handshake != op.start + 4
+                                                       or scenario.stimulus[op.handshake - 1][1]):
+            problems.append(f"{op.tag} was not accepted after s_axil_aresetn fell")
+        if op.tag.startswith("phase write crossing"):
+            offset = int(op.tag.split()[-1])
+            if (op.handshake == op.start + 4) != (offset < 4):
+                problems.append(f"{op.tag} has its handshake at {op.handshake}")
+
+    # reads at the handshake of a write see the old value, one aclk edge later the new one
+    for op in ops:
+        if op.tag in ("phase read at write", "phase read after write"):
+            later = op.tag.endswith("after write")
+            new = op.write.data >> 1 & 1
+            if op.handshake - op.write.handshake != 2 * later or (op.read_data >> 1 & 1) != (new if later else 1 - new):
+                problems.append(f"{op.tag} at {op.handshake} returned {op.read_data:#x}")
+
+    # held for a whole workload
+    workload = [op.handshake + 2 for op in writes if op.tag == "phase write workload"]
+    if workload:
+        shown, held = phase_words(expected, workload[0] + 1, workload[1] + 1)
+        if shown or held < 3500:
+            problems.append(f"{shown} phase words shown and {held} held while PHASE_OFF was set for the workload")
+
+    # each combination of FREEZE A and PHASE_OFF acts alone
+    combinations = [op for op in writes if op.tag.startswith("phase combination")]
+    for number, op in enumerate(combinations):
+        value = op.data
+        end = combinations[number + 1].handshake + 3 if number + 1 < len(combinations) else len(expected)
+        shown, held = phase_words(expected, op.handshake + 3, end)
+        first = [read.read_data for read in ops if read.tag == f"phase combination {value} first"]
+        last = [read.read_data for read in ops if read.tag == f"phase combination {value} last"]
+        if (value & 2 and (shown or not held)) or (not value & 2 and (held or not shown)) \
+                or (first == last) != bool(value & 1):
+            problems.append(f"CONTROL A {value:#x}: {shown} phase words shown, {held} held, parts of A "
+                            f"{'held' if first == last else 'moved'}")
+
+    # the first word after each core reset with PHASE_OFF set shows its phase error
+    for fall in scenario.phase_resets:
+        release = next(c for c in range(fall + 4, len(expected)) if not expected[c]["core_rst"])
+        cycle, shown = first_phase_word(expected, release)
+        if not expected[fall - 1]["phase_off"] or not shown:
+            problems.append(f"the first phase word after the core reset at {fall} was held back")
+    return problems
+
+
 def check_master(scenario, op, expected):
     """Held responses and withdrawn requests end as they were built to."""
     problems = []
@@ -1392,14 +1654,16 @@
           f"{'max|c| a/b':>11} {'|e| first/last':>15} {'seconds':>8}")
     total_start = time.time()
     total_cycles = 0
-    for name, build in RUNS:
+    runs = [(name, build, RELEASED_REVISION) for name, build in RUNS]
+    runs += [(name, build, vm.REVISION) for name, build in PHASE_RUNS]
+    for name, build, revision in runs:
         if args.only and name not in args.only:
             continue
         begin = time.time()
         scenario = build(args.k)
         readies = scenario.ready_levels()
         resolve_pins(scenario, readies)
-        model, expected = vm.simulate(scenario.stimulus, scenario.operations, args.k, readies)
+        model, expected = vm.simulate(scenario.stimulus, scenario.operations, args.k, readies, revision=revision)
         first_check = write_case(os.path.join(args.out, name), scenario, expected, readies)
         check_scenario(scenario, model, expected, first_check)
 
diff -ru a/model/vnle_model.py b/model/vnle_model.py
--- a/model/vnle_model.py
+++ b/model/vnle_model.py
@@ -22,7 +22,7 @@
 SAT3 = 2
 
 # INFO bits 7:4, changed only by a metal revision
-REVISION = 0
+REVISION = 1
 
 # counts of the STATUS cases that a run holds, which the generator checks
 STATUS_STATISTICS = (
@@ -232,10 +232,11 @@
 
 
 class VnleModel:
-    def __init__(self, k=8):
+    def __init__(self, k=8, revision=REVISION):
         if not 4 <= k <= 8:
             raise ValueError("SECOND_ORDER_TERMS must lie in 4..8")
         self.k = k
+        self.revision = revision
         self.edge = 0
         self.inputs = Inputs()
 
@@ -256,6 +257,7 @@
         self.dm_valid = 0
         self.dm_sym = {carrier: 0 for carrier in CARRIERS}
         self.phase_valid = 0
+        self.phase_held = 0
         self.phase_error = {carrier: 0 for carrier in CARRIERS}
         self._clear_core_state()
 
@@ -284,6 +286,8 @@
         self.marks = [False] * STAGES
         self.dm_valid = 0
         self.phase_valid = 0
+        self.phase_held = 0
+        self.phase_off = 0
         zero = [[0, 0] for _ in range(self.k + 2)]
         self.coef = {carrier: [part[:] for part in zero] for carrier in CARRIERS}
         self.broadcast = {carrier: [tuple(part) for part in zero] for carrier in CARRIERS}
@@ -321,11 +325,11 @@
             return 0
         carrier, kind, where = target
         if kind == "control":
-            return self.freeze[carrier]
+            return self.freeze[carrier] | self.phase_off << 1
         if kind == "step":
             return self.step[carrier][0] | self.step[carrier][1] << 8
         if kind == "info":
-            return REVISION << 4 | self.k
+            return self.revision << 4 | self.k
         if kind == "status":
             return self.status[carrier]
         index, part = where
@@ -414,13 +418,17 @@
             if self.dm_valid:
                 result = self.slots[OUTPUT_STAGE].result
                 self.dm_sym = {carrier: result.packed(carrier) for carrier in CARRIERS}
-            self.phase_valid = int(self.marks[PHASE_STAGE] and not self.rst_delay)
-            if self.phase_valid:
+            # PHASE_OFF as held before the edge holds the valid low, and the phase errors advance as usual
+            phase_word = int(self.marks[PHASE_STAGE] and not self.rst_delay)
+            self.phase_valid = int(phase_word and not self.phase_off)
+            self.phase_held = int(phase_word and self.phase_off)
+            if phase_word:
                 result = self.slots[PHASE_STAGE].result
                 self.phase_error = dict(result.phase_error)
         else:
             self.dm_valid = 0
             self.phase_valid = 0
+            self.phase_held = 0
 
         # accumulate
         held = self.slots[ACCUMULATE_STAGE - 1] if not self.en and self.marks[ACCUMULATE_STAGE - 1] else None
@@ -446,6 +454,7 @@
 
         # landing writes
         new_freeze = dict(self.freeze)
+        new_phase_off = self.phase_off
         new_step = {carrier: self.step[carrier][:] for carrier in CARRIERS}
         clears = {carrier: 0 for carrier in CARRIERS}
         for item in landing:
@@ -454,6 +463,8 @@
                 clears[carrier] |= self._status_write(carrier, item, sets[carrier], held)
             elif kind == "control":
                 new_freeze[carrier] = self.merge(self.freeze[carrier], item["data"], item["strobe"]) & 1
+                if carrier == "a" and item["strobe"] & 1:
+                    new_phase_off = item["data"] >> 1 & 1
             elif kind == "step":
                 value = self.merge(self.register_value(item["target"]), item["data"], item["strobe"])
                 new_step[carrier] = [value & 0xF, value >> 8 & 0xF]
@@ -475,6 +486,7 @@
                 new_coef[carrier][index][part] = value
         self.coef = new_coef
         self.freeze = new_freeze
+        self.phase_off = new_phase_off
         self.step = new_step
         self.status = {carrier: sets[carrier] | (self.status[carrier] & ~clears[carrier]) for carrier in CARRIERS}
 
@@ -646,6 +658,8 @@
             "dm_sym_a": self.dm_sym["a"],
             "dm_sym_b": self.dm_sym["b"],
             "cr_phase_valid": self.phase_valid,
+            "phase_held": self.phase_held,
+            "phase_off": self.phase_off,
             "cr_phase_err_a": self.phase_error["a"] & 0xFFF,
             "cr_phase_err_b": self.phase_error["b"] & 0xFFF,
             "awready": int(self.write_ready and not self.core_busy and not self.axi_core_rst),
@@ -680,7 +694,7 @@
         self.refused = 0
 
 
-def simulate(stimulus, operations, k=8, readies=None, partial=False):
+def simulate(stimulus, operations, k=8, readies=None, partial=False, revision=REVISION):
     """Run the model with the testbench's AXI4-Lite master.
 
     stimulus is a list of (rst_n, aresetn, cr_valid, sym_a, sym_b), one per cycle,
@@ -700,9 +714,10 @@
     When s_axil_aresetn falls before its handshake, the master drops its valids
     in that cycle and abandons it.
 
-    A partial run stops at the end of the stimulus with operations still open.
+    A partial run stops at the end of the stimulus with operations still open, and revision is the value of
+    INFO bits 7:4.
     """
-    model = VnleModel(k)
+    model = VnleModel(k, revision)
     queues = {"write": [op for op in operations if op.kind == "write"],
               "read": [op for op in operations if op.kind == "read"]}
     active = {"write": None, "read": None}
