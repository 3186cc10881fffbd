# Cycle-stamped model of the equalizer slice
import os
import re

from eq_model import (COL_ORDER, WIDTH_C, WIDTH_H, apply_gradient, binmul, corr, east_beats,
                      fft_fwd, gradient, ifft, mlse, p_update, rnd, sat)

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "eq_pkg.sv")

SCHEDULE_NAMES = ["S", "P", "T_KEEP", "T_X", "T_CA_READ", "T_Y", "T_YOUT", "T_EAST", "T_PUPD", "T_EE",
                  "T_CB_READ", "T_CWRITE", "T_W64", "T_BUSY", "PHI_RB", "PHI_PL", "PHI_W64"]
CODE_NAMES = ["OP_STEP", "OP_FREEZE", "OP_OVERRIDE", "OP_PRELOAD", "OP_READBACK", "STEP_RESET"]

SPECTRUM_SLOTS = 16
READBACK_DELAY = 4
CONFIG_DELAY = 2
BIN_64 = 64
MAX_BIN = 64


# Read the schedule from the package
def read_package(par, path=PACKAGE_PATH):
    with open(path) as source:
        text = source.read()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if name == "PAR":
            values[name] = par
            continue
        if not re.fullmatch(r"[\w\s()+\-*/?:=]+", expression):
            raise ValueError(f"eq_pkg: cannot read {name} = {expression}")
        expression = re.sub(r"\(([^()]+)\)\s*\?\s*(\w+)\s*:\s*(\w+)", r"(\2 if \1 else \3)", expression)
        expression = expression.replace("/", "//")
        values[name] = eval(expression, {"__builtins__": {}}, dict(values))
    for name, _, value in re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s*=\s*(\d+)'d(\d+);", text):
        values[name] = int(value)
    order = re.search(r"COL_ORDER\s*\[8\]\s*=\s*'\{([^}]*)\}", text)
    values["COL_ORDER"] = [int(item.split("'d")[1]) for item in order.group(1).split(",")] if order else None
    missing = [name for name in SCHEDULE_NAMES + CODE_NAMES if name not in values]
    if missing:
        raise ValueError(f"eq_pkg: missing {missing}")
    if values["COL_ORDER"] != COL_ORDER:
        raise ValueError("eq_pkg: column order differs from the model")
    return values


def reset_config(package):
    return {"step": package["STEP_RESET"], "frozen": 1, "override": 0, "override_value": 0}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def readback_field(value):
    return sat(rnd(value, 5), WIDTH_H) & ((1 << WIDTH_H) - 1)


class Window:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.samples = []
        self.broken = False
        self.spectrum = None
        self.read_a = [None] * 65
        self.read_b = [None] * 65
        self.seen_a = set()
        self.seen_b = set()
        self.y = None
        self.beats = None
        self.correlation = None
        self.grad = None
        self.error_input = None
        self.step = None
        self.frozen = None
        self.writes = 0
        self.entry = {"window": index, "start": start, "status": "accepted"}


class EqSliceModel:
    def __init__(self, par=8):
        self.par = par
        self.package = read_package(par)
        self.period = self.package["P"]
        self.actions = self.build_actions()
        self.last_offset = max(self.actions)
        self.cycle = 0
        self.coefficients = [(None, None)] * 65
        self.writer = ["power-up"] * 65
        self.log = []
        self.packet_log = []
        self.window_count = 0
        self.windows = []
        self.open = None
        self.reset()

    # Build the per-offset actions of a kept window
    def build_actions(self):
        pkg = self.package
        step_cycles = pkg["S"]
        lanes = 8 // step_cycles
        actions = {}

        def add(offset, action):
            actions.setdefault(offset, []).append(action)

        for j in range(8):
            for u in range(step_cycles):
                bins = [COL_ORDER[j] + 8 * r for r in range(u * lanes, (u + 1) * lanes)]
                add(pkg["T_CA_READ"] + step_cycles * j + u, ("read_a", bins))
                add(pkg["T_CB_READ"] + step_cycles * j + u, ("read_b", bins))
                add(pkg["T_CWRITE"] + step_cycles * j + u, ("write", bins))
        add(pkg["T_CA_READ"], ("register_a", None))
        add(pkg["T_W64"] - 1, ("register_b", None))
        add(pkg["T_YOUT"], ("detect", None))
        for i in range(8):
            add(pkg["T_EAST"] + i, ("east", i))
        add(pkg["T_PUPD"], ("postcursor", None))
        add(pkg["T_EE"], ("error", None))
        add(pkg["T_W64"], ("write", [BIN_64]))
        return actions

    # Clear everything a core reset clears
    def reset(self):
        for window in self.windows:
            if window.entry.get("update") is None:
                window.entry["update"] = "lost" if window.writes == 0 else "partial"
        if self.open is not None:
            self.open.entry["status"] = "lost"
        self.windows = []
        self.open = None
        self.previous_valid = 0
        self.phase_next = 0
        self.kept_count = 0
        self.p_estimate = 0
        self.config = reset_config(self.package)
        self.config_trail = [dict(self.config) for _ in range(CONFIG_DELAY)]
        self.pending_preload = None
        self.pending_readback = None
        self.responses = {}

    @property
    def coef(self):
        return list(self.coefficients)

    @property
    def p_est(self):
        return self.p_estimate

    # Phase of the next cycle unless a window start sets it to 0
    @property
    def phi(self):
        return self.phase_next

    def clock(self, w_valid, w_pkt, w_data):
        now = self.cycle
        phase = self.frame(now, w_valid, w_data)
        effective = self.config_trail[0]

        # Drop a packet that arrives in the cycle in which the pending one of
        # its kind is served, because that one still pends during the cycle.
        preload_busy = self.pending_preload is not None
        readback_busy = self.pending_readback is not None

        # Apply writes before this cycle's reads, because every coefficient
        # read sees the writes of its own cycle.
        for window in self.windows:
            for kind, argument in self.actions.get(now - window.start, []):
                if kind == "write":
                    self.write_update(window, argument)
        self.service_preload(now, phase)

        # Run reads and samples
        east = []
        for window in self.windows:
            for kind, argument in self.actions.get(now - window.start, []):
                if kind == "read_a":
                    self.read_copy(window, argument, window.read_a, window.seen_a)
                elif kind == "read_b":
                    self.read_copy(window, argument, window.read_b, window.seen_b)
                elif kind == "register_a":
                    self.read_copy(window, [BIN_64], window.read_a, window.seen_a)
                elif kind == "register_b":
                    self.read_copy(window, [BIN_64], window.read_b, set())
                    window.entry["bin64_base"] = self.writer[BIN_64]
                elif kind == "detect":
                    self.detect(window, effective)
                elif kind == "east":
                    east.append(None if window.beats is None else window.beats[argument])
                elif kind == "error":
                    self.sample_updater(window, effective)

        # Update the postcursor after this cycle's samples
        for window in self.windows:
            for kind, argument in self.actions.get(now - window.start, []):
                if kind == "postcursor":
                    self.update_postcursor(window, effective)
        self.service_readback(now, phase)

        # Take this cycle's packet
        if w_pkt and not w_valid:
            self.take_packet(now, w_data, preload_busy, readback_busy)
        self.config_trail = self.config_trail[1:] + [dict(self.config)]

        # Retire finished windows
        self.windows = [window for window in self.windows if now - window.start < self.last_offset]
        self.phase_next = (phase + 1) % self.period
        self.cycle += 1
        return self.east_port(now, east)

    # Framing and phase
    def frame(self, now, w_valid, w_data):
        phase = self.phase_next
        start = w_valid and not self.previous_valid
        self.previous_valid = w_valid
        offset = None if self.open is None else now - self.open.start
        if offset is not None and 1 <= offset <= 7:
            if w_valid:
                self.open.samples.extend(self.unpack(w_data))
            else:
                self.open.broken = True
        if start and offset is None:
            phase = self.accept(now, phase, w_data)
        elif start:
            self.log.append({"window": None, "start": now, "status": "ignored inside a window"})
        if offset == self.package["T_KEEP"]:
            self.decide(self.open, bool(w_valid))
            self.open = None
        return phase

    def accept(self, now, phase, w_data):
        # Count a kept window as in flight for offsets 0 to T_BUSY - 1; at
        # T_BUSY the phase is 0 on either reading.
        busy = any(now - window.start < self.package["T_BUSY"] for window in self.windows)
        if busy and phase != 0:
            self.log.append({"window": None, "start": now, "status": "ignored at phase", "phi": phase})
            return phase
        window = Window(self.window_count, now)
        self.window_count += 1
        window.samples.extend(self.unpack(w_data))
        self.open = window
        self.log.append(window.entry)

        # Let the new phase hold in the start cycle itself, so a packet slot
        # at phi 0 can fall in that cycle.
        return 0

    def decide(self, window, valid_after):
        if window.broken or valid_after:
            window.entry["status"] = "dropped"
            return
        window.entry["status"] = "kept"
        window.entry["slot"] = self.kept_count % SPECTRUM_SLOTS
        self.kept_count += 1
        window.spectrum = fft_fwd(window.samples)
        self.windows.append(window)

    @staticmethod
    def unpack(w_data):
        return [signed(w_data >> (6 * s), 6) for s in range(16)]

    # Datapath stages at their sample cycles
    def read_copy(self, window, bins, target, seen):
        for k in bins:
            target[k] = self.coefficients[k]
            seen.add(self.writer[k])

    def detect(self, window, effective):
        p = effective["override_value"] if effective["override"] else self.p_estimate
        window.entry["p"] = p
        window.entry["coef_seen"] = sorted(window.seen_a, key=str)
        used = [window.read_a[0][0], window.read_a[BIN_64][0]]
        for k in range(1, 64):
            used.extend(window.read_a[k])

        # Mark the window unknown rather than compute on unknown coefficients
        known = p is not None and all(value is not None for value in used)
        window.entry["known"] = known
        if not known:
            return
        window.y = ifft(binmul(window.spectrum, window.read_a))
        _, dh, rel = mlse(window.y, p)
        error, window.correlation, window.error_input = corr(window.y, dh, p)
        window.beats = east_beats(dh, rel)
        released = error[4:92]
        window.entry["mse"] = sum(value * value for value in released) / len(released)
        window.entry["C"] = window.correlation

    def update_postcursor(self, window, effective):
        # Hold the estimate while the override is on
        if effective["override"]:
            window.entry["p_est_after"] = self.p_estimate
            return
        if window.correlation is None or self.p_estimate is None:
            self.p_estimate = None
        else:
            self.p_estimate = p_update(self.p_estimate, window.correlation)
        window.entry["p_est_after"] = self.p_estimate

    def sample_updater(self, window, effective):
        window.step = effective["step"]
        window.frozen = effective["frozen"]
        window.entry["step"] = window.step
        window.entry["update"] = "masked" if window.frozen else None
        if window.beats is not None:
            window.grad = gradient(fft_fwd(window.error_input), window.spectrum)

    def write_update(self, window, bins):
        if BIN_64 in bins:
            window.entry["column_base"] = sorted(window.seen_b, key=str)
        if window.frozen:
            return
        for k in bins:
            self.coefficients[k] = self.updated(window.read_b[k], None if window.grad is None else window.grad[k],
                                                k, 2 + window.step)
            self.writer[k] = f"window {window.index}"
        window.writes += 1
        if BIN_64 in bins:
            window.entry["update"] = "written"

    @staticmethod
    def updated(value, grad, k, shift):
        if grad is not None and None not in value:
            return apply_gradient(value, grad, shift)

        # Mark unknown results, keeping the Q of bins 0 and 64 as read
        if k in (0, BIN_64):
            known = grad is not None and value[0] is not None
            return (apply_gradient((value[0], 0), grad, shift)[0] if known else None, value[1])
        return (None, None)

    # Packets
    def take_packet(self, now, w_data, preload_busy, readback_busy):
        pkg = self.package
        opcode = (w_data >> 92) & 0xF
        entry = {"cycle": now, "opcode": opcode}
        self.packet_log.append(entry)
        if opcode == pkg["OP_STEP"]:
            self.config["step"] = w_data & 0xF
        elif opcode == pkg["OP_FREEZE"]:
            self.config["frozen"] = w_data & 1
        elif opcode == pkg["OP_OVERRIDE"]:
            self.config["override"] = (w_data >> 8) & 1
            self.config["override_value"] = signed(w_data, 8)
        elif opcode in (pkg["OP_PRELOAD"], pkg["OP_READBACK"]):
            k = w_data & 0x7F
            entry["bin"] = k
            if k > MAX_BIN:
                entry["outcome"] = "ignored"
            elif opcode == pkg["OP_PRELOAD"] and not preload_busy:
                value = (signed(w_data >> 16, WIDTH_C), signed(w_data >> 48, WIDTH_C))
                self.pending_preload = (now, k, value)
                entry["outcome"] = "pending"
            elif opcode == pkg["OP_READBACK"] and not readback_busy:
                self.pending_readback = (now, k)
                entry["outcome"] = "pending"
            else:
                entry["outcome"] = "dropped"
        else:
            entry["outcome"] = "ignored"

    def service_preload(self, now, phase):
        if self.pending_preload is None:
            return
        beat, k, value = self.pending_preload
        if now >= beat + CONFIG_DELAY and phase == self.package["PHI_PL"]:
            self.coefficients[k] = value
            self.writer[k] = f"preload@{now}"
            self.pending_preload = None

    def service_readback(self, now, phase):
        if self.pending_readback is None:
            return
        beat, k = self.pending_readback
        if now >= beat + CONFIG_DELAY and phase == self.package["PHI_RB"]:
            value = self.coefficients[k]
            data = None
            if None not in value:
                data = (1 << 43) | (k << 36) | (readback_field(value[0]) << 18) | readback_field(value[1])
            self.responses[now + READBACK_DELAY] = data
            self.pending_readback = None

    # East port of this cycle
    def east_port(self, now, east):
        has_response = now in self.responses
        response = self.responses.pop(now, 0)
        if len(east) > 1 or (east and has_response):
            raise RuntimeError(f"east port collision in cycle {now}")
        if east:
            return 1, east[0]
        return 0, response
