diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -108,6 +108,14 @@
 if ``q`` is not a multiple of 32. Reachable values of ``h`` lie in
 -192..192, inside the port range of -768..768.
 
+``STATUS`` (release 1.1) holds ``SAT2`` and ``SAT3`` of each carrier. A bit
+is set at the cycle-17 enabled edge of a marked word at which the sum of a
+part of its kernel and the word's delta lies outside -524288..524287, unless
+the carrier is frozen or that part is preloaded at the same edge. A write
+with strobe 0 clears the bits that it gives as ones, and a set at the landing
+edge wins. ``core_rst`` clears both bits, and the slave reset leaves them.
+``update_log`` keeps the deltas of each marked update by edge.
+
 ``dm_valid`` and ``cr_phase_valid`` are registers set by a marked word that
 advances. A word captured at edge ``c+2`` would advance at edge ``c+3``, on
 which ``core_rst`` rises, and would show its valid while ``core_rst`` is 1.
@@ -117,10 +125,19 @@
 ----------
 
 ``gen_cases.py`` builds each run from seeded stimulus, runs the model and
-writes ``tests/cases/NAME/`` in the testbench's format. It also checks that
-each run contains the cases it was built for, and stops with an error
+writes ``tests/cases/status/NAME/`` in the testbench's format. It also checks
+that each run contains the cases it was built for, and stops with an error
 otherwise.
 
+The ``STATUS`` checks drive chosen parts onto a limit with pinned writes,
+which land in a stall before an update. The generator first builds the run
+with placeholder writes, runs the model up to that update and then picks a
+part whose delta there pushes outward, with the limit on that side. The
+write changes no delta at that edge, because the word that updates there
+formed its products before the stall. A counter in the model's statistics
+confirms each case, and a read expected to return a given value carries it
+in ``expect``.
+
 A run that holds a ready low also gets ``ready.hex``, with ``s_axil_bready``
 in bit 1 and ``s_axil_rready`` in bit 0 of each cycle's digit, and sets bit 0
 of the flags in ``meta.hex``. In ``axi.hex`` bit 3 of the kind marks a
@@ -138,7 +155,10 @@
 
 .. code-block:: sh
 
-   python3 model/gen_cases.py [--k K] [--out tests/cases] [--only NAME ...]
+   python3 model/gen_cases.py [--k K] [--out tests/cases/status] [--only NAME ...]
+
+It is run from the project's root, on the patched copy that ``make
+eco-source`` writes (``python3 build/vnle_top_eco/source/model/gen_cases.py``).
 
 The symbols are 16-QAM at levels -96, -32, 32 and 96, passed through a
 channel that rotates each carrier by a moving mean of the other carrier's
@@ -149,23 +169,30 @@
 Run            Cycles  Words checked Content
 ============== ======= ============= =========================================
 workload       4068    4001          full enable with adaptation
-stalls         3202    2659          random stalls, stalls of 1, 2 and 40
+stalls         3539    2940          random stalls, stalls of 1, 2 and 40
                                      cycles after both delay lines have
-                                     wrapped
-adapt          4701    3885          preloads before traffic, over an update
+                                     wrapped, a clamp held through a stall of
+                                     40 cycles with a ``STATUS`` clear in it
+adapt          5063    4196          preloads before traffic, over an update
                                      and in a stall, writes without strobes 0
                                      to 2 over an update, ``STEP`` landing in
-                                     a stall, freeze, step changes, read back
+                                     a stall, freeze, step changes, read back,
+                                     a ``STATUS`` read at the edge of a set
+                                     and a clear landing on a set
 latency        1480    1401          constant word, outputs on a rounding tie
                                      so the first update shows 12 words later
-saturation     3324    2341          full-scale inputs, extreme coefficients,
+saturation     4867    3706          full-scale inputs, extreme coefficients,
                                      accumulators driven into both limits,
-                                     symbol parts with one bit set
-reset_core     3885    3543          ``rst_n`` alone at random and constant
+                                     symbol parts with one bit set, each
+                                     status bit alone on each carrier,
+                                     updates landing on a limit, preloads at
+                                     a clamped update, a frozen carrier
+reset_core     4829    4331          ``rst_n`` alone at random and constant
                                      intensity, with ``cr_valid`` high in
                                      every reset cycle and with ``cr_valid``
-                                     low
-reset_axi      7863    7754          ``s_axil_aresetn`` alone at an even and
+                                     low, a ``STATUS`` read and clear 1, 2
+                                     and 3 edges after ``rst_n`` falls
+reset_axi      8784    8615          ``s_axil_aresetn`` alone at an even and
                                      an odd cycle, a write in flight, accesses
                                      in the first ``aclk`` cycle after
                                      release, ``s_axil_aresetn`` falling in
@@ -174,20 +201,26 @@
                                      responses dropped, 8 write and 4 read
                                      responses cleared while the master holds
                                      them, requests withdrawn in each cycle
-                                     of their transfer
-reset_both     3777    3254          both resets, ``rst_n`` falling in cycles
+                                     of their transfer, ``STATUS`` reads and
+                                     clears at the first and second ``aclk``
+                                     edge after ``s_axil_aresetn`` falls
+reset_both     4057    3482          both resets, ``rst_n`` falling in cycles
                                      ``H-5`` to ``H+2`` of a write and of a
                                      read crossing, a write and a read held
                                      off by ``rst_n`` and withdrawn when
-                                     ``s_axil_aresetn`` follows
-registers      4582    4551          register map, strobes, each of strobes 0
+                                     ``s_axil_aresetn`` follows, status bits
+                                     cleared by both resets
+registers      5117    5064          register map, strobes, each of strobes 0
                                      to 2 alone on every coefficient part,
                                      SLVERR (unmapped and unaligned addresses,
                                      INFO writes), a write and a read of one
                                      register on one cycle, responses held by
-                                     the master for 1 to 10 ``aclk`` cycles
-first_word     2136    1892          ``d_0`` preloaded before the first word
-                                     after a reset
+                                     the master for 1 to 10 ``aclk`` cycles,
+                                     ``STATUS`` bits cleared one at a time
+                                     and the addresses beside it
+first_word     2580    1992          ``d_0`` preloaded before the first word
+                                     after a reset, every part on a limit
+                                     while the unmarked words pass
 random_start_1 2811    2360          both resets at cycle 0 for 8 cycles, then
                                      random preloads, step sizes, freeze bits
                                      and ``cr_valid`` rates, with ``rst_n``
@@ -204,5 +237,5 @@
 ``rst_n``. Seed 2 resets the core, then both, then the slave, with
 ``s_axil_aresetn`` falling 3 cycles after ``rst_n``.
 
-The runs total 44,597 cycles, and the generator takes about 18 s for all of
-them.
+The runs total 49,963 cycles, and the generator takes about 46 s for all of
+them, most of it in the runs of the model that choose the pinned writes.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,13 +11,13 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import vnle_model as vm  # noqa: E402
 
-HEADER = "// generated by model/gen_cases.py from the reference model; do not edit"
+HEADER = "// generated by model/gen_cases.py of release 1.1 (eco/model.patch) from the reference model; do not edit"
 LEVELS = (-96, -32, 32, 96)
 
 
 def address(carrier, name, index=0):
     base = 0x80 if carrier == "b" else 0x00
-    offsets = {"CONTROL": 0x00, "STEP": 0x04, "INFO": 0x08,
+    offsets = {"CONTROL": 0x00, "STEP": 0x04, "INFO": 0x08, "STATUS": 0x0C,
                "C_RE": 0x20 + 8 * index, "C_IM": 0x24 + 8 * index,
                "D0_RE": 0x60, "D0_IM": 0x64, "D1_RE": 0x68, "D1_IM": 0x6C}
     return base | offsets[name]
@@ -31,6 +31,62 @@
     return base | (0x60 + 8 * (index - k) + 4 * part)
 
 
+def kernel_parts(k, kernel):
+    """Coefficient parts of the c_k ("c"), of d_0 and d_1 ("d"), or D0_RE alone ("d0_real")."""
+    if kernel == "c":
+        return [(index, part) for index in range(k) for part in range(2)]
+    if kernel == "d":
+        return [(index, part) for index in (k, k + 1) for part in range(2)]
+    return [(k, 0)]
+
+
+class Pin:
+    """A coefficient write whose part and value follow from the deltas that the model gives at later edges.
+
+    The run is built with the write on a placeholder part, the model is run up to the edges, and choose()
+    sets the part and the value. The choice changes no delta at those edges, because the words that
+    update there formed their products before the write lands. Where no part moves the wanted way, one
+    that moves the other way is taken. Writes that follow the pin take its part.
+    """
+
+    def __init__(self, op, carrier, kernel, edges, sign, exact, order):
+        self.op = op
+        self.carrier = carrier
+        self.kernel = kernel
+        self.edges = edges
+        self.sign = sign
+        self.exact = exact
+        self.order = order
+        self.followers = []
+        self.part = None
+        self.delta = None
+
+    def follow(self, op):
+        self.followers.append(op)
+        return op
+
+    def choose(self, update_log, k, taken):
+        missing = [edge for edge in self.edges if edge not in update_log]
+        if missing:
+            raise AssertionError(f"no marked update at edge {missing[0]} for a pinned part")
+        for wanted in (self.sign, -self.sign) if self.sign else (0,):
+            for index, part in self.order:
+                deltas = [update_log[edge][self.carrier][index][part] for edge in self.edges]
+                if (self.carrier, index, part) in taken or not all(deltas) \
+                        or len({delta > 0 for delta in deltas}) > 1 or (wanted and (deltas[0] > 0) != (wanted > 0)):
+                    continue
+                limit = vm.COEF_MAX if deltas[0] > 0 else vm.COEF_MIN
+                self.op.address = coef_address(self.carrier, index, part, k)
+                self.op.data = (limit - deltas[0] if self.exact else limit) & 0xFFFFFFFF
+                for op in self.followers:
+                    op.address = self.op.address
+                self.part = (index, part)
+                self.delta = deltas[0]
+                taken.add((self.carrier, index, part))
+                return
+        raise AssertionError(f"no {self.kernel} part of carrier {self.carrier} moves one way at edges {self.edges}")
+
+
 class XpmChannel:
     """16-QAM on both carriers with cross-phase modulation, gain compression, noise and ISI."""
 
@@ -106,6 +162,7 @@
         self.source = XpmChannel(self.rng)
         self.settled = 0
         self.holds = []
+        self.pins = []
 
     @property
     def now(self):
@@ -154,11 +211,48 @@
         self.operations.append(op)
         return op
 
-    def read(self, address, at=None, tag="", after=None, withdraw=False):
+    def read(self, address, at=None, tag="", after=None, withdraw=False, expect=None):
         op = vm.Operation("read", address, 0, 0, self._even(at), tag, after, withdraw)
+        if expect is not None:
+            op.expect = expect
         self.operations.append(op)
         return op
 
+    def pin(self, carrier, kernel, edges, at, sign=0, exact=False):
+        """A write that puts a part of the kernel on the limit that its deltas at the edges push against.
+
+        With exact, the first of those updates lands exactly on the limit instead.
+        """
+        op = self.write(coef_address(carrier, 0, 0, self.k), 0, at=at, tag="pin")
+        order = kernel_parts(self.k, kernel)
+        random.Random(f"{self.name} {len(self.pins)}").shuffle(order)
+        pin = Pin(op, carrier, kernel, tuple(edges), sign, exact, order)
+        self.pins.append(pin)
+        return pin
+
+    def pin_stall(self, writes):
+        """Drain both channels and start a stall with room for the writes of the pins.
+
+        Returns the cycle of the first write and the first enabled edge after the stall. A write or a
+        read started 6 cycles before that edge lands there or samples just before it.
+        """
+        self.settle(valid=True)
+        if self.now % 2:
+            self.traffic(1)
+        first = self.now
+        return first, first + 6 * writes + 6
+
+    def resume(self, edge, words=1):
+        """End the stall with words in the cycles from edge - 2, so that edge is the first enabled edge."""
+        self.idle(edge - 2 - self.now)
+        self.traffic(words)
+
+    def status_cleared(self, carriers="ab"):
+        """Clear the bits of the carriers and read them back as zero."""
+        for carrier in carriers:
+            clear = self.write(address(carrier, "STATUS"), 3)
+            self.read(address(carrier, "STATUS"), after=clear, expect=0)
+
     def hold(self, channel, first, last):
         """Hold s_axil_bready (channel b) or s_axil_rready (channel r) low from cycle first to cycle last - 1."""
         self.holds.append((channel, first, last))
@@ -222,6 +316,32 @@
     s.traffic(600, probability=0.85)
     s.read_all()
     s.settle(valid=True)
+
+    # a clamp held through a stall of 40 cycles, cleared in the stall and set again by the first enabled update
+    # A and B clamp at the enabled edge before the stall and would clamp again at every edge of it, were the
+    # set terms not qualified by en.
+    for carrier in "ab":
+        s.write(address(carrier, "STEP"), 0)
+    s.status_cleared()
+    s.settle(valid=True)
+    s.traffic(40)
+    first, before = s.pin_stall(2)
+    after = before + 41
+    pins = [s.pin("a", "c", (before, after), at=first), s.pin("b", "d", (before, after), at=first + 6)]
+    s.resume(before)
+    s.read(address("a", "STATUS"), at=before, tag="status before the stall", expect=1)
+    s.write(address("a", "STATUS"), 1, at=before, tag="status clear in stall")
+    s.write(address("b", "STATUS"), 2, at=before + 6, tag="status clear in stall")
+    for at, carrier in ((before + 10, "a"), (before + 20, "b"), (before + 30, "a")):
+        s.read(address(carrier, "STATUS"), at=at, tag="status in stall", expect=0)
+    s.stall(40)
+    s.traffic(20)
+    s.read(address("a", "STATUS"), expect=1)
+    s.read(address("b", "STATUS"), expect=2)
+    for pin in pins:
+        pin.follow(s.write(address(pin.carrier, "C_RE"), 0))
+    s.status_cleared()
+    s.settle(valid=True)
     return s
 
 
@@ -280,6 +400,39 @@
     s.traffic(300)
     s.read_all()
     s.settle(valid=True)
+
+    # saturation status set on A, read at the edge of the set and after it, then cleared
+    for carrier in "ab":
+        s.write(address(carrier, "STEP"), 0)
+    s.status_cleared()
+    s.settle(valid=True)
+    s.traffic(40)
+    first, edge = s.pin_stall(1)
+    pin = s.pin("a", "c", (edge,), at=first)
+    at_set = s.read(address("a", "STATUS"), at=edge - 6, tag="status read at set", expect=0)
+    at_set.edge = edge
+    s.resume(edge)
+    s.read(address("a", "STATUS"), after=at_set, tag="status read after set", expect=1)
+    pin.follow(s.write(address("a", "C_RE"), 0))
+    s.traffic(20)
+    s.status_cleared("a")
+    s.settle(valid=True)
+
+    # a clear landing on a clamped update of a part whose bit is already set, between stalls
+    first, before = s.pin_stall(1)
+    edge = before + 12
+    pin = s.pin("a", "c", (before, edge), at=first)
+    s.resume(before)
+    s.read(address("a", "STATUS"), at=before, tag="status before the clear", expect=1)
+    clear = s.write(address("a", "STATUS"), 1, at=edge - 6, tag="status clear at set")
+    clear.edge = edge
+    s.resume(edge)
+    s.read(address("a", "STATUS"), at=s.now, tag="status after the clear", expect=1)
+    pin.follow(s.write(address("a", "C_RE"), 0, at=s.now))
+    s.stall(20)
+    s.traffic(20)
+    s.status_cleared("a")
+    s.settle(valid=True)
     return s
 
 
@@ -341,6 +494,84 @@
     s.traffic(300)
     s.read_all()
     s.settle(valid=True)
+
+    # saturation status, from zero coefficients with the bits of the limits above still set
+    s.source = XpmChannel(rng)
+    for carrier in "ab":
+        s.write(address(carrier, "CONTROL"), 1)
+    for carrier in "ab":
+        for index in range(k + 2):
+            for part in range(2):
+                s.write(coef_address(carrier, index, part, k), 0)
+    s.settle(valid=True)
+    for carrier in "ab":
+        s.read(address(carrier, "STATUS"), tag="status after the limits")
+    s.status_cleared()
+
+    # each kernel alone, with the other kernel's step at 15 so that its deltas are zero
+    for step, kernel, bits in ((0x0F00, "c", 1), (0x000F, "d", 2)):
+        for carrier in "ab":
+            s.write(address(carrier, "STEP"), step)
+            s.write(address(carrier, "CONTROL"), 0)
+        s.settle(valid=True)
+        s.traffic(40)
+        first, edge = s.pin_stall(4)
+        pins = [s.pin(carrier, kernel, (edge,), at=first + 6 * number, sign=sign)
+                for number, (carrier, sign) in enumerate((("a", 1), ("a", -1), ("b", 1), ("b", -1)))]
+        s.resume(edge)
+        for carrier in "ab":
+            s.read(address(carrier, "STATUS"), tag=f"status of the {kernel} kernel", expect=bits)
+        for pin in pins:
+            pin.follow(s.write(address(pin.carrier, "C_RE"), 0))
+        s.status_cleared()
+        s.settle(valid=True)
+
+    # updates that land exactly on a limit, one enabled edge between two stalls
+    for carrier in "ab":
+        s.write(address(carrier, "STEP"), 0)
+    s.settle(valid=True)
+    s.traffic(40)
+    first, edge = s.pin_stall(4)
+    pins = [s.pin(carrier, kernel, (edge,), at=first + 6 * number, sign=sign, exact=True)
+            for number, (carrier, kernel, sign) in enumerate((("a", "c", 1), ("a", "d", -1),
+                                                               ("b", "c", -1), ("b", "d", 1)))]
+    s.resume(edge)
+    for pin in pins:
+        pin.follow(s.write(address(pin.carrier, "C_RE"), 0, at=s.now))
+    for carrier in "ab":
+        s.read(address(carrier, "STATUS"), at=s.now, tag="status on a limit", expect=0)
+    s.stall(30)
+    s.traffic(20)
+
+    # a preload at the edge of its part's clamped update, alone, beside a clamped c_k and beside a clamped D0_RE
+    for carrier, kernel, bits in (("a", None, 0), ("b", "c", 1), ("a", "d0_real", 2)):
+        first, edge = s.pin_stall(2 if kernel else 1)
+        preloaded = s.pin(carrier, "c", (edge,), at=first)
+        clamped = s.pin(carrier, kernel, (edge,), at=first + 6) if kernel else None
+        landing = preloaded.follow(s.write(address(carrier, "C_RE"), 0, at=edge - 6, tag="preload at clamp"))
+        landing.edge = edge
+        s.resume(edge)
+        s.read(address(carrier, "STATUS"), tag="status after a preload at clamp", expect=bits)
+        if clamped:
+            clamped.follow(s.write(address(carrier, "C_RE"), 0))
+        s.status_cleared(carrier)
+        s.settle(valid=True)
+
+    # A frozen with both kernels pushed past their limits, B clamping at the same edge
+    s.write(address("a", "CONTROL"), 1)
+    s.settle(valid=True)
+    s.traffic(40)
+    first, edge = s.pin_stall(3)
+    pins = [s.pin(carrier, kernel, (edge,), at=first + 6 * number)
+            for number, (carrier, kernel) in enumerate((("a", "c"), ("a", "d"), ("b", "c")))]
+    s.resume(edge)
+    s.traffic(20)
+    s.read(address("a", "STATUS"), tag="status of a frozen carrier", expect=0)
+    s.read(address("b", "STATUS"), tag="status beside a frozen carrier", expect=1)
+    for pin in pins:
+        pin.follow(s.write(address(pin.carrier, "C_RE"), 0))
+    s.status_cleared()
+    s.settle(valid=True)
     return s
 
 
@@ -383,9 +614,40 @@
     s.traffic(500)
     s.read_all()
     s.settle(valid=True)
+
+    # both bits of both carriers set, then a STATUS read and clear whose handshakes fall 1, 2 and 3 clk edges
+    # after rst_n falls; the third is the edge at which core_rst rises
+    for offset in (1, 2, 3):
+        s.adapt(step=0x0000)
+        s.settle(valid=True)
+        s.traffic(40)
+        set_bits(s)
+        begin = s.now + 6 + (s.now & 1)
+        s.read(address("a", "STATUS"), at=begin, tag=f"status read crossing {offset}", expect=3 if offset < 3 else 0)
+        s.write(address("a", "STATUS"), 3, at=begin, tag=f"status clear crossing {offset}")
+        s.traffic(begin + 4 - offset - s.now)
+        s.reset(axi=False)
+        s.traffic(20)
+        for carrier in "ab":
+            s.read(address(carrier, "STATUS"), tag="status after core reset", expect=0)
+        s.settle(valid=True)
+        s.traffic(10)
     return s
 
 
+def set_bits(s):
+    """Set both bits of both carriers, which must adapt, at the first enabled edge after a stall."""
+    first, edge = s.pin_stall(4)
+    for number, (carrier, kernel) in enumerate((("a", "c"), ("a", "d"), ("b", "c"), ("b", "d"))):
+        s.pin(carrier, kernel, (edge,), at=first + 6 * number)
+    s.resume(edge)
+    s.traffic(20)
+    for carrier in "ab":
+        s.read(address(carrier, "STATUS"), tag="status set", expect=3)
+    s.settle(valid=True)
+    s.traffic(10)
+
+
 def build_reset_axi(k):
     s = Scenario("reset_axi", 707, k)
     s.start()
@@ -484,6 +746,29 @@
             s.read(target, tag=f"read back after withdrawn {kind} {offset}")
             s.settle(valid=True)
             s.traffic(10)
+
+    # STATUS reads and clears whose handshakes fall at the first and second aclk edge after s_axil_aresetn
+    # falls, in an odd and in an even cycle. The reads are dropped, the clears land, and the slave reset keeps
+    # the other bits of A and both bits of B.
+    for offsets in ((1, 3), (2, 4)):
+        s.adapt(step=0x0000)
+        s.settle(valid=True)
+        s.traffic(40)
+        set_bits(s)
+        for carrier in "ab":
+            s.write(address(carrier, "CONTROL"), 1)
+        s.settle(valid=True)
+        for offset, clear, left in zip(offsets, (1, 2), (2, 0)):
+            s.traffic(20)
+            begin = s.now + 6 + (s.now & 1)
+            s.read(address("a", "STATUS"), at=begin, tag=f"status read at slave reset {offset}")
+            s.write(address("a", "STATUS"), clear, at=begin, tag=f"status clear at slave reset {offset}")
+            s.traffic(begin + 4 - offset - s.now)
+            s.reset(core=False)
+            s.traffic(20)
+            s.read(address("a", "STATUS"), tag="status after slave reset", expect=left)
+            s.read(address("b", "STATUS"), tag="status after slave reset", expect=3)
+            s.settle(valid=True)
     return s
 
 
@@ -543,6 +828,17 @@
         s.read(target, tag=f"read back after withdrawn {kind} in core reset")
         s.settle(valid=True)
         s.traffic(10)
+
+    # both resets clear the bits of both carriers
+    s.adapt(step=0x0000)
+    s.settle(valid=True)
+    s.traffic(40)
+    set_bits(s)
+    s.reset()
+    s.traffic(20)
+    for carrier in "ab":
+        s.read(address(carrier, "STATUS"), tag="status after both resets", expect=0)
+    s.settle(valid=True)
     return s
 
 
@@ -587,9 +883,9 @@
     s.settle(valid=True)
 
     # errors
-    unmapped = [0x0C, 0x10, 0x14, 0x18, 0x1C, 0x70, 0x74, 0x78, 0x7C]
+    unmapped = [0x10, 0x14, 0x18, 0x1C, 0x70, 0x74, 0x78, 0x7C]
     unmapped += [0x20 + 8 * index + 4 * part for index in range(k, 8) for part in range(2)]
-    unmapped += [0x01, 0x06, 0x0B, 0x21, 0x2E, 0x5B, 0x63, 0x6F]
+    unmapped += [0x01, 0x06, 0x0B, 0x0D, 0x0E, 0x0F, 0x21, 0x2E, 0x5B, 0x63, 0x6F]
     for offset in unmapped:
         for carrier_base in (0x00, 0x80):
             last = s.write(carrier_base | offset, 0xFFFFFFFF, after=last)
@@ -625,7 +921,7 @@
         s.traffic(1)
     cases = ((1, 2, address("a", "STEP"), address("a", "INFO")),
              (3, 1, coef_address("b", 3, 1, k), coef_address("a", k, 0, k)),
-             (8, 5, 0x74, 0x8C),
+             (8, 5, 0x74, 0x9C),
              (2, 8, coef_address("a", k + 1, 1, k), 0x2E),
              (5, 3, 0x81, address("b", "STEP")))
     for write_wait, read_wait, write_target, read_target in cases:
@@ -663,6 +959,44 @@
     s.read(target, tag="read after a held read")
     s.settle(valid=True)
     s.traffic(20)
+
+    # saturation status: both bits on A, SAT2 alone on B, whose third-order deltas are zero at a step of 15
+    s.write(address("a", "STEP"), 0)
+    s.write(address("a", "CONTROL"), 0)
+    s.write(address("b", "STEP"), 0x0F00)
+    s.write(address("b", "CONTROL"), 0)
+    s.settle(valid=True)
+    s.traffic(40)
+    first, edge = s.pin_stall(3)
+    for number, (carrier, kernel) in enumerate((("a", "c"), ("a", "d"), ("b", "c"))):
+        s.pin(carrier, kernel, (edge,), at=first + 6 * number)
+    s.resume(edge)
+    s.traffic(20)
+    for carrier in "ab":
+        s.write(address(carrier, "CONTROL"), 1)
+    s.settle(valid=True)
+
+    # each bit cleared alone, writes of zeros, of bits 31:2 and without strobe 0, and the addresses beside STATUS
+    status_a = address("a", "STATUS")
+    status_b = address("b", "STATUS")
+    last = None
+    for target in (0x0D, 0x0E, 0x0F, 0x8D, 0x8E, 0x8F, 0x08, 0x88):
+        last = s.write(target, 0xFFFFFFFF, after=last, tag="beside status")
+        if target & 0x7F != 0x08:
+            last = s.read(target, after=last, tag="beside status")
+    steps = ((None, status_a, 3), (None, status_b, 1),
+             ((status_a, 0xFFFFFFFC, 0xF), status_a, 3),
+             ((status_a, 0x3, 0xE), status_a, 3),
+             ((status_a, 0x1, 0xF), status_a, 2), (None, status_b, 1),
+             ((status_a, 0x0, 0xF), status_a, 2),
+             ((status_b, 0x2, 0xF), status_b, 1),
+             ((status_b, 0x1, 0x1), status_b, 0), (None, status_a, 2),
+             ((status_a, 0x2, 0x3), status_a, 0), (None, status_b, 0))
+    for write, target, value in steps:
+        if write:
+            last = s.write(write[0], write[1], write[2], after=last)
+        last = s.read(target, after=last, expect=value)
+    s.settle(valid=True)
     return s
 
 
@@ -695,6 +1029,26 @@
     s.settle()
     s.traffic(400)
     s.settle(valid=True)
+
+    # every part on a limit and adapting before the first word after a reset, so that the unmarked words
+    # reach the accumulators next to them, then a stall with the first marked word held before its update
+    s.reset(axi=False)
+    s.idle(4)
+    for carrier in "ab":
+        s.write(address(carrier, "STEP"), 0)
+        s.write(address(carrier, "CONTROL"), 0)
+        for index in range(k + 2):
+            for part in range(2):
+                s.write(coef_address(carrier, index, part, k), vm.COEF_MAX if (index + part) % 2 else vm.COEF_MIN)
+    s.settle()
+    s.traffic(16)
+    for carrier in "ab":
+        s.read(address(carrier, "STATUS"), tag="status before the first update", expect=0)
+    s.stall(40)
+    s.traffic(40)
+    for carrier in "ab":
+        s.read(address(carrier, "STATUS"), tag="status after the first update")
+    s.settle(valid=True)
     return s
 
 
@@ -766,6 +1120,18 @@
 ]
 
 
+def resolve_pins(scenario, readies):
+    """Choose the part and value of each pinned write from a run of the model up to its edges."""
+    edges = None
+    for pin in scenario.pins:
+        if pin.edges != edges:
+            edges = pin.edges
+            model, _ = vm.simulate(scenario.stimulus[:max(edges) + 1], scenario.operations, scenario.k, readies,
+                                   partial=True)
+            taken = set()
+        pin.choose(model.update_log, scenario.k, taken)
+
+
 def write_file(path, lines):
     with open(path, "w") as handle:
         handle.write(HEADER + "\n")
@@ -899,10 +1265,62 @@
         changed = next(index for index, value in enumerate(outputs) if value != outputs[0])
         if changed != 12:
             problems.append(f"first changed output is word {changed}, not 12")
+    problems += check_status(scenario, model)
     if problems:
         raise AssertionError(f"{scenario.name}: " + "; ".join(problems))
 
 
+STATUS_CASES = {
+    "registers": ("status_write_no_strobe", "status_write_leaves", "status_clear_one_of_two"),
+    "saturation": tuple(f"status_sat{bit}_{limit}_{carrier}" for bit in (2, 3) for limit in ("max", "min")
+                        for carrier in "ab")
+    + ("status_on_limit", "status_frozen_clamp", "status_preload_alone", "status_preload_with_second",
+       "status_preload_with_d0_real"),
+    "adapt": ("status_read_at_set", "status_clear_meets_set"),
+    "stalls": ("status_held_clamp", "status_clear_in_stall"),
+    "reset_core": ("status_reset_cleared",),
+    "reset_axi": ("status_kept_in_slave_reset",),
+    "reset_both": ("status_reset_cleared",),
+    "first_word": ("status_unmarked_at_limit", "status_held_clamp"),
+}
+
+
+def check_status(scenario, model):
+    """STATUS accesses end as built, and the run holds each STATUS case that it was built for."""
+    problems = []
+    for key in STATUS_CASES.get(scenario.name, ()):
+        if not model.statistics[key]:
+            problems.append(f"{key} never happened")
+    for pin in scenario.pins:
+        index, part = pin.part
+        if pin.op.start != pin.op.earliest or pin.op.handshake + 2 >= pin.edges[0] \
+                or model.update_log[pin.edges[0]][pin.carrier][index][part] != pin.delta:
+            problems.append(f"the pinned write at {pin.op.start} does not meet its update at edge {pin.edges[0]}")
+    for op in scenario.operations:
+        offset = op.address & 0x7F
+        if offset == 0x0C and op.resp != vm.OKAY and not op.withdrawn:
+            problems.append(f"STATUS {op.kind} at {op.address:#04x} answered {op.resp}")
+        if op.tag == "beside status" and op.resp != vm.SLVERR:
+            problems.append(f"{op.kind} at {op.address:#04x} answered {op.resp}, not SLVERR")
+        if hasattr(op, "expect") and (op.dropped or op.read_data != op.expect):
+            problems.append(f"STATUS read at {op.handshake} ({op.tag or 'untagged'}) returned "
+                            f"{'nothing' if op.dropped else hex(op.read_data)}, not {op.expect:#x}")
+        if hasattr(op, "edge") and op.handshake != op.edge - 2:
+            problems.append(f"{op.tag} has its handshake at {op.handshake}, not {op.edge - 2}")
+        if op.tag.startswith(("status read crossing", "status clear crossing", "status read at slave reset",
+                              "status clear at slave reset")):
+            offset = int(op.tag.split()[-1])
+            column = 0 if "crossing" in op.tag else 1
+            fall = next(cycle for cycle in range(op.start, len(scenario.stimulus))
+                        if not scenario.stimulus[cycle][column])
+            if op.handshake != op.start + 4 or op.handshake - fall != offset:
+                problems.append(f"{op.tag} has its handshake at {op.handshake}, {op.handshake - fall} edges after "
+                                f"the reset falls")
+            if "at slave reset" in op.tag and op.kind == "read" and not op.dropped:
+                problems.append(f"{op.tag} kept its response")
+    return problems
+
+
 def check_master(scenario, op, expected):
     """Held responses and withdrawn requests end as they were built to."""
     problems = []
@@ -966,7 +1384,8 @@
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--k", type=int, default=8, help="SECOND_ORDER_TERMS")
-    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
+    parser.add_argument("--out", default=os.path.join("tests", "cases", "status"),
+                        help="case folder, from the project's root by default")
     parser.add_argument("--only", nargs="*", help="run names")
     args = parser.parse_args()
 
@@ -980,6 +1399,7 @@
         begin = time.time()
         scenario = build(args.k)
         readies = scenario.ready_levels()
+        resolve_pins(scenario, readies)
         model, expected = vm.simulate(scenario.stimulus, scenario.operations, args.k, readies)
         first_check = write_case(os.path.join(args.out, name), scenario, expected, readies)
         check_scenario(scenario, model, expected, first_check)
diff -ruN a/model/vnle_model.py b/model/vnle_model.py
--- a/model/vnle_model.py
+++ b/model/vnle_model.py
@@ -18,6 +18,18 @@
 OKAY = 0
 SLVERR = 2
 
+SAT2 = 1
+SAT3 = 2
+
+# counts of the STATUS cases that a run holds, which the generator checks
+STATUS_STATISTICS = (
+    "status_sat2_max_a", "status_sat2_min_a", "status_sat3_max_a", "status_sat3_min_a",
+    "status_sat2_max_b", "status_sat2_min_b", "status_sat3_max_b", "status_sat3_min_b",
+    "status_on_limit", "status_frozen_clamp", "status_preload_alone", "status_preload_with_second",
+    "status_preload_with_d0_real", "status_read_at_set", "status_clear_meets_set", "status_clear_one_of_two",
+    "status_write_leaves", "status_write_no_strobe", "status_held_clamp", "status_clear_in_stall",
+    "status_unmarked_at_limit", "status_reset_cleared", "status_kept_in_slave_reset")
+
 
 def round_shift(value, shift):
     if shift == 0:
@@ -260,6 +272,8 @@
                            "no_preload_over_update": 0, "step_in_stall": 0,
                            "coef_at_max": 0, "coef_at_min": 0,
                            "z9_saturated": 0, "z_saturated": 0, "updates": 0}
+        self.statistics.update({key: 0 for key in STATUS_STATISTICS})
+        self.update_log = {}
 
     def _clear_core_state(self):
         self.windows = {carrier: IntensityWindow() for carrier in CARRIERS}
@@ -273,6 +287,7 @@
         self.coef_in = {carrier: [tuple(part) for part in zero] for carrier in CARRIERS}
         self.freeze = {carrier: 1 for carrier in CARRIERS}
         self.step = {carrier: [0, 0] for carrier in CARRIERS}
+        self.status = {carrier: 0 for carrier in CARRIERS}
 
     # register map
 
@@ -287,6 +302,8 @@
             return carrier, "step", None
         if offset == 0x08:
             return None if write else (carrier, "info", None)
+        if offset == 0x0C:
+            return carrier, "status", None
         if 0x20 <= offset < 0x60:
             index = (offset - 0x20) >> 3
             if index >= self.k:
@@ -306,6 +323,8 @@
             return self.step[carrier][0] | self.step[carrier][1] << 8
         if kind == "info":
             return self.k
+        if kind == "status":
+            return self.status[carrier]
         index, part = where
         return self.coef[carrier][index][part] & 0xFFFFFFFF
 
@@ -352,6 +371,8 @@
 
         if self.core_rst:
             # synchronous reset wins over a write landing at the same edge
+            if any(self.status.values()):
+                self.statistics["status_reset_cleared"] += 1
             self._clear_core_state()
         else:
             self._advance(edge, landing)
@@ -400,6 +421,12 @@
 
         # accumulate
         held = self.slots[ACCUMULATE_STAGE - 1] if not self.en and self.marks[ACCUMULATE_STAGE - 1] else None
+        preloaded = {carrier: set() for carrier in CARRIERS}
+        for item in landing:
+            carrier, kind, where = item["target"]
+            if kind == "coef" and item["strobe"] & 0x7:
+                preloaded[carrier].add(where)
+        sets = self._status_sets(edge, update, held, preloaded)
         new_coef = {carrier: [part[:] for part in self.coef[carrier]] for carrier in CARRIERS}
         for carrier in CARRIERS:
             if update is None or self.freeze[carrier]:
@@ -417,9 +444,12 @@
         # landing writes
         new_freeze = dict(self.freeze)
         new_step = {carrier: self.step[carrier][:] for carrier in CARRIERS}
+        clears = {carrier: 0 for carrier in CARRIERS}
         for item in landing:
             carrier, kind, where = item["target"]
-            if kind == "control":
+            if kind == "status":
+                clears[carrier] |= self._status_write(carrier, item, sets[carrier], held)
+            elif kind == "control":
                 new_freeze[carrier] = self.merge(self.freeze[carrier], item["data"], item["strobe"]) & 1
             elif kind == "step":
                 value = self.merge(self.register_value(item["target"]), item["data"], item["strobe"])
@@ -443,6 +473,88 @@
         self.coef = new_coef
         self.freeze = new_freeze
         self.step = new_step
+        self.status = {carrier: sets[carrier] | (self.status[carrier] & ~clears[carrier]) for carrier in CARRIERS}
+
+    # saturation status
+
+    def _clamps(self, carrier, deltas):
+        """Parts whose sum with the delta lies outside the coefficient range, as (index, part, upward)."""
+        found = []
+        for j, sums in enumerate(deltas):
+            for part, delta in enumerate(sums):
+                total = self.coef[carrier][j][part] + delta
+                if total > COEF_MAX or total < COEF_MIN:
+                    found.append((j, part, total > COEF_MAX))
+        return found
+
+    def _status_sets(self, edge, update, held, preloaded):
+        """Bits set at this edge, with the statistics that show which cases the run holds."""
+        stats = self.statistics
+        sets = {carrier: 0 for carrier in CARRIERS}
+        if update is None:
+            # a held delta that would clamp at an edge without en, or an unmarked word next to a part on a limit
+            for carrier in CARRIERS:
+                if held is not None and not self.freeze[carrier] and self._clamps(carrier, held.delta[carrier]):
+                    stats["status_held_clamp"] += 1
+                at_limit = any(value in (COEF_MAX, COEF_MIN) for part in self.coef[carrier] for value in part)
+                if self.en and not self.freeze[carrier] and at_limit:
+                    stats["status_unmarked_at_limit"] += 1
+            return sets
+        self.update_log[edge] = update
+
+        for carrier in CARRIERS:
+            clamps = self._clamps(carrier, update[carrier])
+            if self.freeze[carrier]:
+                if clamps:
+                    stats["status_frozen_clamp"] += 1
+                continue
+            for j, sums in enumerate(update[carrier]):
+                for part, delta in enumerate(sums):
+                    if delta and self.coef[carrier][j][part] + delta in (COEF_MAX, COEF_MIN) \
+                            and (j, part) not in preloaded[carrier]:
+                        stats["status_on_limit"] += 1
+            bits = 0
+            for j, part, upward in clamps:
+                if (j, part) in preloaded[carrier]:
+                    continue
+                bit = SAT2 if j < self.k else SAT3
+                bits |= bit
+                stats[f"status_sat{bit + 1}_{'max' if upward else 'min'}_{carrier}"] += 1
+            dropped = [j for j, part, _ in clamps if (j, part) in preloaded[carrier]]
+            kept = [(j, part) for j, part, _ in clamps if (j, part) not in preloaded[carrier]]
+            if dropped and not bits:
+                stats["status_preload_alone"] += 1
+            elif dropped and bits & SAT2:
+                stats["status_preload_with_second"] += 1
+            elif dropped and max(dropped) < self.k and (self.k, 0) in kept:
+                stats["status_preload_with_d0_real"] += 1
+            pending = self.read_pending
+            if pending is not None and pending["handshake"] == edge - 2 and pending["target"] is not None \
+                    and pending["target"][:2] == (carrier, "status") and bits & ~self.status[carrier]:
+                stats["status_read_at_set"] += 1
+            sets[carrier] = bits
+        return sets
+
+    def _status_write(self, carrier, item, bits, held):
+        """Bits that a STATUS write clears, with the statistics of the write."""
+        stats = self.statistics
+        old = self.status[carrier]
+        if not item["strobe"] & 1:
+            if old:
+                stats["status_write_no_strobe"] += 1
+            return 0
+        clear = item["data"] & (SAT2 | SAT3)
+        if old and not clear & old:
+            stats["status_write_leaves"] += 1
+        if old & clear and old & ~clear:
+            stats["status_clear_one_of_two"] += 1
+        if bits & clear & old:
+            stats["status_clear_meets_set"] += 1
+        if held is not None and not self.freeze[carrier] and old & clear:
+            kinds = {SAT2 if j < self.k else SAT3 for j, _, _ in self._clamps(carrier, held.delta[carrier])}
+            if any(bit & old & clear for bit in kinds):
+                stats["status_clear_in_stall"] += 1
+        return clear
 
     def _scale(self, gradient):
         scaled = {}
@@ -467,6 +579,8 @@
     def _slave_edge(self, edge, blocked):
         inputs = self.inputs
         if self.axi_core_rst:
+            if any(self.status.values()):
+                self.statistics["status_kept_in_slave_reset"] += 1
             self.write_ready = 0
             self.bvalid = 0
             self.read_ready = 0
@@ -563,7 +677,7 @@
         self.refused = 0
 
 
-def simulate(stimulus, operations, k=8, readies=None):
+def simulate(stimulus, operations, k=8, readies=None, partial=False):
     """Run the model with the testbench's AXI4-Lite master.
 
     stimulus is a list of (rst_n, aresetn, cr_valid, sym_a, sym_b), one per cycle,
@@ -582,6 +696,8 @@
     An operation marked withdraw is raised only while s_axil_aresetn is high.
     When s_axil_aresetn falls before its handshake, the master drops its valids
     in that cycle and abandons it.
+
+    A partial run stops at the end of the stimulus with operations still open.
     """
     model = VnleModel(k)
     queues = {"write": [op for op in operations if op.kind == "write"],
@@ -591,6 +707,11 @@
     expected = []
     seen = 0
     for op in operations:
+        op.start = None
+        op.handshake = None
+        op.resp = None
+        op.read_data = 0
+        op.response_edge = None
         op.dropped = False
         op.cleared = False
         op.withdrawn = False
@@ -664,7 +785,7 @@
 
     unfinished = [op for op in operations
                   if op.response_edge is None and not (op.dropped or op.cleared or op.withdrawn)]
-    if unfinished:
+    if unfinished and not partial:
         raise AssertionError(f"{len(unfinished)} AXI4-Lite operations without a response, "
                              f"first {unfinished[0].tag or unfinished[0].kind}")
     return model, expected
