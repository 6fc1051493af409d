"""Cycle-accurate reference model of vnle_top at its ports."""

from collections import deque

CARRIERS = ("a", "b")
CROSS = {"a": "b", "b": "a"}

COEF_MIN = -(1 << 19)
COEF_MAX = (1 << 19) - 1

PRODUCT_STAGE = 8
OUTPUT_STAGE = 14
PHASE_STAGE = 16
SHIFT_STAGE = 16
ACCUMULATE_STAGE = 17
STAGES = 20

OKAY = 0
SLVERR = 2

SAT2 = 1
SAT3 = 2

# INFO bits 7:4, the revision of the macro
REVISION = 5

# counts of the STATUS cases that a run holds, which the generator checks
STATUS_STATISTICS = (
    "status_sat2_max_a", "status_sat2_min_a", "status_sat3_max_a", "status_sat3_min_a",
    "status_sat2_max_b", "status_sat2_min_b", "status_sat3_max_b", "status_sat3_min_b",
    "status_on_limit", "status_frozen_clamp", "status_preload_alone", "status_preload_with_second",
    "status_preload_with_d0_real", "status_read_at_set", "status_clear_meets_set", "status_clear_one_of_two",
    "status_write_leaves", "status_write_no_strobe", "status_held_clamp", "status_clear_in_stall",
    "status_unmarked_at_limit", "status_reset_cleared", "status_kept_in_slave_reset")


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def intensity(i, q):
    return min(511, (i * i + q * q + 32) >> 6)


def decide(value):
    if value >= 64:
        return 96
    if value >= 0:
        return 32
    if value >= -64:
        return -32
    return -96


def unpack_word(bits):
    return [(to_signed(bits >> (16 * p + 8), 8), to_signed(bits >> (16 * p), 8)) for p in range(4)]


def pack_word(symbols):
    bits = 0
    for p, (i, q) in enumerate(symbols):
        bits |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * p)
    return bits


def upper_bits(value):
    return value >> 10


class IntensityWindow:
    """Running sums of one carrier over the symbols received since reset."""

    def __init__(self):
        self.recent = deque()
        self.sum128 = 0
        self.sum512 = 0

    def push(self, value):
        self.recent.append(value)
        self.sum128 += value
        self.sum512 += value
        if len(self.recent) > 128:
            self.sum128 -= self.recent[-129]
        if len(self.recent) > 512:
            self.sum512 -= self.recent.popleft()
        return (self.sum128 + 64) >> 7, (self.sum512 + 256) >> 9


class Word:
    def __init__(self, bits, previous, windows):
        self.symbols = {carrier: unpack_word(bits[carrier]) for carrier in CARRIERS}
        self.previous = previous
        self.next = None
        if previous is not None:
            previous.next = self
        self.intensity = {}
        self.short_mean = {}
        self.long_mean = {}
        for carrier in CARRIERS:
            levels = [intensity(i, q) for i, q in self.symbols[carrier]]
            means = [windows[carrier].push(level) for level in levels]
            self.intensity[carrier] = levels
            self.short_mean[carrier] = [short for short, _ in means]
            self.long_mean[carrier] = [long for _, long in means]
        self.result = None
        self.delta = None

    def neighbour(self, carrier, position):
        """Symbol and intensities at a position that may lie in the previous or next word."""
        word = self
        if position < 0:
            if self.previous is None:
                return (0, 0), 0, 0
            word, position = self.previous, position + 4
        elif position > 3:
            if self.next is None:
                raise RuntimeError("next word is not known yet")
            word, position = self.next, position - 4
        return word.symbols[carrier][position], word.intensity[carrier][position], word.intensity[CROSS[carrier]][position]


def second_order_terms(word, own, p, k):
    cross = CROSS[own]
    a = word.intensity[own][p]
    b = word.intensity[cross][p]
    _, a_prev, b_prev = word.neighbour(own, p - 1)
    _, a_next, b_next = word.neighbour(own, p + 1)
    ma128 = word.short_mean[own][p]
    ma512 = word.long_mean[own][p]
    mb128 = word.short_mean[cross][p]
    mb512 = word.long_mean[cross][p]
    return [a - ma128, b - mb128, a_prev - ma128, b_prev - mb128,
            a_next - ma128, b_next - mb128, ma128 - ma512, mb128 - mb512][:k]


def equalize_symbol(word, own, p, k, coef):
    """One tile: coef holds K+2 complex coefficients as their upper 10 bits."""
    xi, xq = word.symbols[own][p]
    b = word.intensity[CROSS[own]][p]
    (pi, pq), _, _ = word.neighbour(own, p - 1)
    (ni, nq), _, _ = word.neighbour(own, p + 1)

    # second-order terms
    terms = second_order_terms(word, own, p, k)
    s_re = sum(coef[j][0] * t for j, t in enumerate(terms))
    s_im = sum(coef[j][1] * t for j, t in enumerate(terms))
    g_re = 4096 + (s_re >> 7)
    g_im = s_im >> 7
    y1_re = xi * g_re - xq * g_im
    y1_im = xi * g_im + xq * g_re

    # third-order terms
    u = [(pi * b, pq * b), (ni * b, nq * b)]
    y3_re = 0
    y3_im = 0
    for j, (u_re, u_im) in enumerate(u):
        d_re, d_im = coef[k + j]
        y3_re += d_re * u_re - d_im * u_im
        y3_im += d_re * u_im + d_im * u_re

    # rounding and slicing
    z9 = [sat(round_shift(y1_re * 128 + y3_re, 19), -256, 255),
          sat(round_shift(y1_im * 128 + y3_im, 19), -256, 255)]
    z = [sat(v, -128, 127) for v in z9]
    decision = [decide(v) for v in z9]
    error = [decision[0] - z9[0], decision[1] - z9[1]]
    q = z[1] * decision[0] - z[0] * decision[1]
    if q % 32:
        raise ArithmeticError(f"phase term {q} is not a multiple of 32")
    phase = q // 32

    # regressor signs
    regressors = [(t * xi, t * xq) for t in terms] + u
    gradient = []
    for r_re, r_im in regressors:
        sr = -1 if r_re < 0 else 1
        si = -1 if r_im < 0 else 1
        gradient.append((sr * error[0] + si * error[1], sr * error[1] - si * error[0]))
    return z, z9, error, phase, gradient


class WordResult:
    def __init__(self, word, k, coef_set):
        self.z = {}
        self.z9 = {}
        self.error = {}
        self.gradient = {}
        self.phase_error = {}
        for carrier in CARRIERS:
            tiles = [equalize_symbol(word, carrier, p, k, coef_set[carrier]) for p in range(4)]
            self.z[carrier] = [tile[0] for tile in tiles]
            self.z9[carrier] = [tile[1] for tile in tiles]
            self.error[carrier] = [tile[2] for tile in tiles]
            self.phase_error[carrier] = round_shift(sum(tile[3] for tile in tiles), 1)
            self.gradient[carrier] = [
                (sum(tile[4][j][0] for tile in tiles), sum(tile[4][j][1] for tile in tiles))
                for j in range(k + 2)]

    def packed(self, carrier):
        return pack_word(self.z[carrier])


class Inputs:
    def __init__(self, rst_n=0, aresetn=0, cr_valid=0, sym_a=0, sym_b=0,
                 awvalid=0, wvalid=0, awaddr=0, wdata=0, wstrb=0, bready=1,
                 arvalid=0, araddr=0, rready=1):
        self.rst_n = rst_n
        self.aresetn = aresetn
        self.cr_valid = cr_valid
        self.sym_a = sym_a
        self.sym_b = sym_b
        self.awvalid = awvalid
        self.wvalid = wvalid
        self.awaddr = awaddr
        self.wdata = wdata
        self.wstrb = wstrb
        self.bready = bready
        self.arvalid = arvalid
        self.araddr = araddr
        self.rready = rready


class VnleModel:
    def __init__(self, k=8):
        if not 4 <= k <= 8:
            raise ValueError("SECOND_ORDER_TERMS must lie in 4..8")
        self.k = k
        self.edge = 0
        self.inputs = Inputs()

        # reset synchronizers and the flops after them
        self.core_sync = [0, 0]
        self.rst_early = 1
        self.rst_delay = 1
        self.core_rst = 1
        self.core_busy = 1
        self.axi_sync = [0, 0]
        self.axi_rst_early = 1
        self.axi_core_rst = 1

        # pipeline
        self.en = 0
        self.slots = [None] * STAGES
        self.marks = [False] * STAGES
        self.dm_valid = 0
        self.dm_sym = {carrier: 0 for carrier in CARRIERS}
        self.phase_valid = 0
        self.phase_held = 0
        self.phase_error = {carrier: 0 for carrier in CARRIERS}
        self._clear_core_state()

        # slave
        self.write_ready = 0
        self.bvalid = 0
        self.bresp = OKAY
        self.read_ready = 0
        self.read_pending = None
        self.rvalid = 0
        self.rdata = 0
        self.rresp = OKAY
        self.landings = []
        self.events = []
        self.error_log = []
        self.statistics = {"preload_over_update": 0, "preload_in_stall": 0,
                           "no_preload_over_update": 0, "step_in_stall": 0,
                           "coef_at_max": 0, "coef_at_min": 0,
                           "z9_saturated": 0, "z_saturated": 0, "updates": 0}
        self.statistics.update({key: 0 for key in STATUS_STATISTICS})
        self.update_log = {}

    def _clear_core_state(self):
        self.windows = {carrier: IntensityWindow() for carrier in CARRIERS}
        self.last_word = None
        self.marks = [False] * STAGES
        self.dm_valid = 0
        self.phase_valid = 0
        self.phase_held = 0
        self.phase_off = 0
        zero = [[0, 0] for _ in range(self.k + 2)]
        self.coef = {carrier: [part[:] for part in zero] for carrier in CARRIERS}
        self.broadcast = {carrier: [tuple(part) for part in zero] for carrier in CARRIERS}
        self.coef_in = {carrier: [tuple(part) for part in zero] for carrier in CARRIERS}
        self.freeze = {carrier: 1 for carrier in CARRIERS}
        self.step = {carrier: [0, 0] for carrier in CARRIERS}
        self.status = {carrier: 0 for carrier in CARRIERS}

    # register map

    def decode(self, address, write):
        if address & 3:
            return None
        carrier = "b" if address & 0x80 else "a"
        offset = address & 0x7F
        if offset == 0x00:
            return carrier, "control", None
        if offset == 0x04:
            return carrier, "step", None
        if offset == 0x08:
            return None if write else (carrier, "info", None)
        if offset == 0x0C:
            return carrier, "status", None
        if 0x20 <= offset < 0x60:
            index = (offset - 0x20) >> 3
            if index >= self.k:
                return None
            return carrier, "coef", (index, (offset >> 2) & 1)
        if 0x60 <= offset < 0x70:
            return carrier, "coef", (self.k + ((offset - 0x60) >> 3), (offset >> 2) & 1)
        return None

    def register_value(self, target):
        if target is None:
            return 0
        carrier, kind, where = target
        if kind == "control":
            return self.freeze[carrier] | self.phase_off << 1
        if kind == "step":
            return self.step[carrier][0] | self.step[carrier][1] << 8
        if kind == "info":
            return REVISION << 4 | self.k
        if kind == "status":
            return self.status[carrier]
        index, part = where
        return self.coef[carrier][index][part] & 0xFFFFFFFF

    @staticmethod
    def merge(old, data, strobe):
        for byte in range(4):
            if strobe >> byte & 1:
                mask = 0xFF << (8 * byte)
                old = (old & ~mask) | (data & mask)
        return old & 0xFFFFFFFF

    # clk edge

    def clock(self):
        self.edge += 1
        edge = self.edge
        busy = self.rst_early or self.core_rst

        self._core_edge(edge)
        if self.read_pending is not None and self.read_pending["handshake"] == edge - 1:
            self.read_pending["data"] = self.register_value(self.read_pending["target"])
        if edge % 2 == 0:
            self._slave_edge(edge, self.core_busy)
            self.core_busy = busy

        # reset chains; the synchronizer sees the port level at the edge
        released = self.core_sync[1]
        self.core_rst = self.rst_delay
        self.rst_delay = self.rst_early
        self.rst_early = 0 if released else 1
        if self.inputs.rst_n:
            self.core_sync = [1, self.core_sync[0]]
        if edge % 2 == 0:
            released = self.axi_sync[1]
            self.axi_core_rst = self.axi_rst_early
            self.axi_rst_early = 0 if released else 1
            if self.inputs.aresetn:
                self.axi_sync = [1, self.axi_sync[0]]

    def _core_edge(self, edge):
        inputs = self.inputs
        landing = [item for item in self.landings if item["edge"] == edge]
        self.landings = [item for item in self.landings if item["edge"] != edge]

        if self.core_rst:
            # synchronous reset wins over a write landing at the same edge
            if any(self.status.values()):
                self.statistics["status_reset_cleared"] += 1
            self._clear_core_state()
        else:
            self._advance(edge, landing)

        self.en = 1 if inputs.cr_valid and not self.rst_delay else 0
        if self.en:
            self.slots[0] = Word({"a": inputs.sym_a, "b": inputs.sym_b}, self.last_word, self.windows)
            self.last_word = self.slots[0]
        else:
            self.slots[0] = None
        self.marks[0] = bool(self.en)

    def _advance(self, edge, landing):
        k = self.k
        update = None
        if self.en:
            if self.marks[PRODUCT_STAGE - 1]:
                word = self.slots[PRODUCT_STAGE - 1]
                word.result = WordResult(word, k, self.coef_in)
                self._count_saturation(word.result)
                self.error_log.append({carrier: sum(abs(v) for e in word.result.error[carrier] for v in e)
                                       for carrier in CARRIERS})
            if self.marks[SHIFT_STAGE - 1]:
                word = self.slots[SHIFT_STAGE - 1]
                word.delta = self._scale(word.result.gradient)
            if self.marks[ACCUMULATE_STAGE - 1]:
                update = self.slots[ACCUMULATE_STAGE - 1].delta
            self.coef_in = self.broadcast
            self.broadcast = {carrier: [(upper_bits(re), upper_bits(im)) for re, im in self.coef[carrier]]
                              for carrier in CARRIERS}
            self.slots = [None] + self.slots[:-1]
            self.marks = [False] + self.marks[:-1]

            # a word advancing as the reset comes in shows no valid
            self.dm_valid = int(self.marks[OUTPUT_STAGE] and not self.rst_delay)
            if self.dm_valid:
                result = self.slots[OUTPUT_STAGE].result
                self.dm_sym = {carrier: result.packed(carrier) for carrier in CARRIERS}
            # PHASE_OFF as held before the edge holds the valid low, and the phase errors advance as usual
            phase_word = int(self.marks[PHASE_STAGE] and not self.rst_delay)
            self.phase_valid = int(phase_word and not self.phase_off)
            self.phase_held = int(phase_word and self.phase_off)
            if phase_word:
                result = self.slots[PHASE_STAGE].result
                self.phase_error = dict(result.phase_error)
        else:
            self.dm_valid = 0
            self.phase_valid = 0
            self.phase_held = 0

        # accumulate
        held = self.slots[ACCUMULATE_STAGE - 1] if not self.en and self.marks[ACCUMULATE_STAGE - 1] else None
        preloaded = {carrier: set() for carrier in CARRIERS}
        for item in landing:
            carrier, kind, where = item["target"]
            if kind == "coef" and item["strobe"] & 0x7:
                preloaded[carrier].add(where)
        sets = self._status_sets(edge, update, held, preloaded)
        new_coef = {carrier: [part[:] for part in self.coef[carrier]] for carrier in CARRIERS}
        for carrier in CARRIERS:
            if update is None or self.freeze[carrier]:
                continue
            for j in range(k + 2):
                for part in range(2):
                    total = self.coef[carrier][j][part] + update[carrier][j][part]
                    if total > COEF_MAX:
                        self.statistics["coef_at_max"] += 1
                    if total < COEF_MIN:
                        self.statistics["coef_at_min"] += 1
                    new_coef[carrier][j][part] = sat(total, COEF_MIN, COEF_MAX)
            self.statistics["updates"] += 1

        # landing writes
        new_freeze = dict(self.freeze)
        new_phase_off = self.phase_off
        new_step = {carrier: self.step[carrier][:] for carrier in CARRIERS}
        clears = {carrier: 0 for carrier in CARRIERS}
        for item in landing:
            carrier, kind, where = item["target"]
            if kind == "status":
                clears[carrier] |= self._status_write(carrier, item, sets[carrier], held)
            elif kind == "control":
                new_freeze[carrier] = self.merge(self.freeze[carrier], item["data"], item["strobe"]) & 1
                if carrier == "a" and item["strobe"] & 1:
                    new_phase_off = item["data"] >> 1 & 1
            elif kind == "step":
                value = self.merge(self.register_value(item["target"]), item["data"], item["strobe"])
                new_step[carrier] = [value & 0xF, value >> 8 & 0xF]
                if held is not None:
                    self.statistics["step_in_stall"] += 1
            elif item["strobe"] & 0x7 == 0:
                index, part = where
                if new_coef[carrier][index][part] != self.coef[carrier][index][part]:
                    self.statistics["no_preload_over_update"] += 1
            else:
                index, part = where
                old = self.coef[carrier][index][part]
                value = to_signed(self.merge(old & 0xFFFFF, item["data"], item["strobe"]), 20)
                if new_coef[carrier][index][part] != old:
                    self.statistics["preload_over_update"] += 1
                if held is not None and not self.freeze[carrier] and any(
                        g != (0, 0) for g in held.result.gradient[carrier]):
                    self.statistics["preload_in_stall"] += 1
                new_coef[carrier][index][part] = value
        self.coef = new_coef
        self.freeze = new_freeze
        self.phase_off = new_phase_off
        self.step = new_step
        self.status = {carrier: sets[carrier] | (self.status[carrier] & ~clears[carrier]) for carrier in CARRIERS}

    # saturation status

    def _clamps(self, carrier, deltas):
        """Parts whose sum with the delta lies outside the coefficient range, as (index, part, upward)."""
        found = []
        for j, sums in enumerate(deltas):
            for part, delta in enumerate(sums):
                total = self.coef[carrier][j][part] + delta
                if total > COEF_MAX or total < COEF_MIN:
                    found.append((j, part, total > COEF_MAX))
        return found

    def _status_sets(self, edge, update, held, preloaded):
        """Bits set at this edge, with the statistics that show which cases the run holds."""
        stats = self.statistics
        sets = {carrier: 0 for carrier in CARRIERS}
        if update is None:
            # a held delta that would clamp at an edge without en, or an unmarked word next to a part on a limit
            for carrier in CARRIERS:
                if held is not None and not self.freeze[carrier] and self._clamps(carrier, held.delta[carrier]):
                    stats["status_held_clamp"] += 1
                at_limit = any(value in (COEF_MAX, COEF_MIN) for part in self.coef[carrier] for value in part)
                if self.en and not self.freeze[carrier] and at_limit:
                    stats["status_unmarked_at_limit"] += 1
            return sets
        self.update_log[edge] = update

        for carrier in CARRIERS:
            clamps = self._clamps(carrier, update[carrier])
            if self.freeze[carrier]:
                if clamps:
                    stats["status_frozen_clamp"] += 1
                continue
            for j, sums in enumerate(update[carrier]):
                for part, delta in enumerate(sums):
                    if delta and self.coef[carrier][j][part] + delta in (COEF_MAX, COEF_MIN) \
                            and (j, part) not in preloaded[carrier]:
                        stats["status_on_limit"] += 1
            bits = 0
            for j, part, upward in clamps:
                if (j, part) in preloaded[carrier]:
                    continue
                bit = SAT2 if j < self.k else SAT3
                bits |= bit
                stats[f"status_sat{bit + 1}_{'max' if upward else 'min'}_{carrier}"] += 1
            dropped = [j for j, part, _ in clamps if (j, part) in preloaded[carrier]]
            kept = [(j, part) for j, part, _ in clamps if (j, part) not in preloaded[carrier]]
            if dropped and not bits:
                stats["status_preload_alone"] += 1
            elif dropped and bits & SAT2:
                stats["status_preload_with_second"] += 1
            elif dropped and max(dropped) < self.k and (self.k, 0) in kept:
                stats["status_preload_with_d0_real"] += 1
            pending = self.read_pending
            if pending is not None and pending["handshake"] == edge - 2 and pending["target"] is not None \
                    and pending["target"][:2] == (carrier, "status") and bits & ~self.status[carrier]:
                stats["status_read_at_set"] += 1
            sets[carrier] = bits
        return sets

    def _status_write(self, carrier, item, bits, held):
        """Bits that a STATUS write clears, with the statistics of the write."""
        stats = self.statistics
        old = self.status[carrier]
        if not item["strobe"] & 1:
            if old:
                stats["status_write_no_strobe"] += 1
            return 0
        clear = item["data"] & (SAT2 | SAT3)
        if old and not clear & old:
            stats["status_write_leaves"] += 1
        if old & clear and old & ~clear:
            stats["status_clear_one_of_two"] += 1
        if bits & clear & old:
            stats["status_clear_meets_set"] += 1
        if held is not None and not self.freeze[carrier] and old & clear:
            kinds = {SAT2 if j < self.k else SAT3 for j, _, _ in self._clamps(carrier, held.delta[carrier])}
            if any(bit & old & clear for bit in kinds):
                stats["status_clear_in_stall"] += 1
        return clear

    def _scale(self, gradient):
        scaled = {}
        for carrier in CARRIERS:
            shifts = self.step[carrier]
            scaled[carrier] = [
                tuple(round_shift(value, shifts[0 if j < self.k else 1]) for value in sums)
                for j, sums in enumerate(gradient[carrier])]
        return scaled

    def _count_saturation(self, result):
        for carrier in CARRIERS:
            for z9 in result.z9[carrier]:
                for value in z9:
                    if value in (-256, 255):
                        self.statistics["z9_saturated"] += 1
                    elif not -128 <= value <= 127:
                        self.statistics["z_saturated"] += 1

    # aclk edge

    def _slave_edge(self, edge, blocked):
        inputs = self.inputs
        if self.axi_core_rst:
            if any(self.status.values()):
                self.statistics["status_kept_in_slave_reset"] += 1
            self.write_ready = 0
            self.bvalid = 0
            self.read_ready = 0
            self.read_pending = None
            self.rvalid = 0
            return

        # write channel
        if self.write_ready:
            if inputs.awvalid and inputs.wvalid and not blocked:
                target = self.decode(inputs.awaddr, write=True)
                self.write_ready = 0
                self.bvalid = 1
                self.bresp = OKAY if target else SLVERR
                if target:
                    self.landings.append({"edge": edge + 2, "target": target,
                                          "data": inputs.wdata, "strobe": inputs.wstrb})
                self.events.append(("aw", edge, self.bresp, 0))
        elif self.bvalid:
            if inputs.bready:
                self.bvalid = 0
                self.events.append(("b", edge, self.bresp, 0))
        elif inputs.awvalid and inputs.wvalid:
            self.write_ready = 1

        # read channel
        if self.read_ready:
            if inputs.arvalid and not blocked:
                target = self.decode(inputs.araddr, write=False)
                self.read_ready = 0
                self.read_pending = {"handshake": edge, "target": target, "data": None,
                                     "resp": OKAY if target else SLVERR}
                self.events.append(("ar", edge, self.read_pending["resp"], 0))
        elif self.read_pending is not None:
            if edge == self.read_pending["handshake"] + 4:
                self.rvalid = 1
                self.rresp = self.read_pending["resp"]
                self.rdata = self.read_pending["data"] if self.rresp == OKAY else 0
                self.read_pending = None
        elif self.rvalid:
            if inputs.rready:
                self.rvalid = 0
                self.events.append(("r", edge, self.rresp, self.rdata))
        elif inputs.arvalid:
            self.read_ready = 1

    # inputs of the cycle after the edge

    def drive(self, inputs):
        self.inputs = inputs
        if not inputs.rst_n:
            self.core_sync = [0, 0]
        if not inputs.aresetn:
            self.axi_sync = [0, 0]

    def outputs(self):
        """Port values in the current cycle."""
        # s_axil_aresetn gates the response valids without a register
        live = self.inputs.aresetn
        return {
            "dm_valid": self.dm_valid,
            "dm_sym_a": self.dm_sym["a"],
            "dm_sym_b": self.dm_sym["b"],
            "cr_phase_valid": self.phase_valid,
            "phase_held": self.phase_held,
            "phase_off": self.phase_off,
            "cr_phase_err_a": self.phase_error["a"] & 0xFFF,
            "cr_phase_err_b": self.phase_error["b"] & 0xFFF,
            "awready": int(self.write_ready and not self.core_busy and not self.axi_core_rst),
            "bvalid": self.bvalid & live,
            "bresp": self.bresp,
            "arready": int(self.read_ready and not self.core_busy and not self.axi_core_rst),
            "rvalid": self.rvalid & live,
            "rdata": self.rdata,
            "rresp": self.rresp,
            "core_rst": self.core_rst,
        }


class Operation:
    def __init__(self, kind, address, data=0, strobe=0xF, earliest=0, tag="", after=None, withdraw=False):
        self.kind = kind
        self.after = after
        self.withdraw = withdraw
        self.address = address
        self.data = data
        self.strobe = strobe
        self.earliest = earliest
        self.tag = tag
        self.start = None
        self.handshake = None
        self.resp = None
        self.read_data = 0
        self.response_edge = None
        self.dropped = False
        self.withdrawn = False
        self.refused = 0


def simulate(stimulus, operations, k=8, readies=None, partial=False):
    """Run the model with the testbench's AXI4-Lite master.

    stimulus is a list of (rst_n, aresetn, cr_valid, sym_a, sym_b), one per cycle,
    and readies a list of (bready, rready) for the same cycles, both high where
    it is not given. Each operation starts at the first even cycle at or after
    its earliest cycle once the previous operation of its channel, and the
    operation it waits for (after), have had their response handshakes.

    A response ends at the first aclk edge before which its valid and the
    master's ready are both high. A response whose handshake is done is dropped
    in the first cycle from its handshake in which s_axil_aresetn is low, since
    the slave shows no valid from then on, and the master takes the channel
    back in that cycle. A dropped read keeps the data that its valid showed
    before the fall.

    An operation marked withdraw is raised only while s_axil_aresetn is high.
    When s_axil_aresetn falls before its handshake, the master drops its valids
    in that cycle and abandons it.

    A partial run stops at the end of the stimulus with operations still open.
    """
    model = VnleModel(k)
    queues = {"write": [op for op in operations if op.kind == "write"],
              "read": [op for op in operations if op.kind == "read"]}
    active = {"write": None, "read": None}
    free_from = {"write": 0, "read": 0}
    expected = []
    seen = 0
    for op in operations:
        op.start = None
        op.handshake = None
        op.resp = None
        op.read_data = 0
        op.response_edge = None
        op.dropped = False
        op.withdrawn = False
        op.refused = 0

    for cycle, (rst_n, aresetn, cr_valid, sym_a, sym_b) in enumerate(stimulus):
        bready, rready = readies[cycle] if readies else (1, 1)
        if cycle:
            model.clock()
            for name, edge, resp, _ in model.events[seen:]:
                if name in ("aw", "ar"):
                    op = active["write" if name == "aw" else "read"]
                    op.handshake = edge
                    op.resp = resp
            seen = len(model.events)

            # responses at aclk edges, from the valids and readies of the cycle before the edge
            previous = expected[-1]
            held = readies[cycle - 1] if readies else (1, 1)
            for channel, valid, resp, ready in (("write", "bvalid", "bresp", held[0]),
                                                ("read", "rvalid", "rresp", held[1])):
                op = active[channel]
                if model.edge % 2 or op is None or op.handshake is None or op.handshake == model.edge:
                    continue
                if previous[valid] and ready:
                    if previous[resp] != op.resp:
                        raise AssertionError("response code changed between handshake and response")
                    op.response_edge = model.edge
                    op.read_data = previous["rdata"] if channel == "read" else 0
                    free_from[channel] = model.edge
                    active[channel] = None
                elif previous[valid] and getattr(model, valid):
                    op.refused += 1
                elif previous[valid] or channel == "write" or (model.read_pending is None and not model.rvalid):
                    raise AssertionError(f"{channel} response lost after the handshake at {op.handshake}")

        # master
        for channel in ("write", "read"):
            op = active[channel]
            if op is not None and op.handshake is not None and not aresetn:
                op.dropped = True
                if channel == "read" and expected[-1]["rvalid"]:
                    op.read_data = expected[-1]["rdata"]
                free_from[channel] = cycle
                active[channel] = None
            if op is not None and op.withdraw and op.handshake is None and not aresetn:
                op.withdrawn = True
                free_from[channel] = cycle
                active[channel] = None
            if active[channel] is None and queues[channel]:
                op = queues[channel][0]
                waiting = op.after is not None and (op.after.response_edge is None or cycle < op.after.response_edge)
                barred = op.withdraw and not aresetn
                if cycle % 2 == 0 and cycle >= op.earliest and cycle >= free_from[channel] and not waiting \
                        and not barred:
                    op.start = cycle
                    active[channel] = queues[channel].pop(0)
        write = active["write"] if active["write"] is not None and active["write"].handshake is None else None
        read = active["read"] if active["read"] is not None and active["read"].handshake is None else None
        model.drive(Inputs(
            rst_n=rst_n, aresetn=aresetn, cr_valid=cr_valid, sym_a=sym_a, sym_b=sym_b,
            awvalid=int(write is not None), wvalid=int(write is not None),
            awaddr=write.address if write else 0, wdata=write.data if write else 0,
            wstrb=write.strobe if write else 0, bready=bready,
            arvalid=int(read is not None), araddr=read.address if read else 0, rready=rready))
        expected.append(model.outputs())

    unfinished = [op for op in operations if op.response_edge is None and not (op.dropped or op.withdrawn)]
    if unfinished and not partial:
        raise AssertionError(f"{len(unfinished)} AXI4-Lite operations without a response, "
                             f"first {unfinished[0].tag or unfinished[0].kind}")
    return model, expected
