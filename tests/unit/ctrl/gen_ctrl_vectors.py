# Ingress, packet handler and egress vectors from the slice model
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from eq_slice_model import EqSliceModel  # noqa: E402

# Fields of one vector word, least significant first
FIELDS = [
    ("rst", 1), ("w_valid", 1), ("w_pkt", 1), ("w_data", 96),
    ("phi", 5), ("win_start", 1), ("win_keep", 1), ("win_drop", 1),
    ("beat_valid", 1), ("beat_idx", 3), ("pkt_valid", 1),
    ("step", 4), ("freeze", 1), ("ovr_en", 1), ("ovr_val", 8),
    ("pl_en", 1), ("pl_bin", 7), ("pl_data", 46),
    ("rr_en", 1), ("rr_bin", 7),
    ("e_check", 1), ("e_valid", 1), ("e_data", 44),
]
WORD_BITS = 256
C_MAX = (1 << 22) - 1
C_MIN = -(1 << 22)
COEF_EDGES = [C_MAX, C_MAX - 15, C_MAX - 16, C_MIN, C_MIN + 15, 0, 15, 16, -16, -17, 31, 32]


def pack(values):
    word = 0
    position = 0
    for name, width in FIELDS:
        value = values.get(name, 0)
        word |= (value & ((1 << width) - 1)) << position
        position += width
    assert position <= WORD_BITS
    return word


class Generator:
    def __init__(self, par, seed):
        self.model = EqSliceModel(par)
        self.period = self.model.package["P"]
        self.busy_time = self.model.package["T_BUSY"]
        self.random = random.Random(seed)
        self.lines = []
        self.history = []
        self.starts = {}
        self.counts = {}

    def count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    # One core cycle: step the model and record what the RTL must show
    def cycle(self, valid=0, packet=0, data=0):
        model = self.model
        now = model.cycle
        effective = model.config_trail[0]
        preload = model.pending_preload
        readback = model.pending_readback
        log_length = len(model.log)
        packets = len(model.packet_log)
        e_valid, e_data = model.clock(valid, packet, data)
        phi = (model.phi - 1) % self.period
        self.history.append(valid)
        expect = {"w_valid": valid, "w_pkt": packet, "w_data": data, "phi": phi,
                  "pkt_valid": int(bool(packet) and not valid),
                  "step": effective["step"], "freeze": effective["frozen"],
                  "ovr_en": effective["override"], "ovr_val": effective["override_value"]}

        # Window starts and decisions
        for entry in model.log[log_length:]:
            if entry.get("window") is None:
                self.count(entry["status"])
            else:
                self.starts[entry["start"]] = entry
                expect["win_start"] = 1
                if phi == 0 and any(now - start < self.busy_time and e["status"] == "kept"
                                    for start, e in self.starts.items() if start < now):
                    self.count("accepted at phase 0 while busy")
        for start, entry in self.starts.items():
            offset = now - start
            if 0 <= offset <= 7 and all(self.history[start - self.base + b] for b in range(offset + 1)):
                expect["beat_valid"] = 1
                expect["beat_idx"] = offset
            if offset == 8:
                kept = entry["status"] == "kept"
                expect["win_keep" if kept else "win_drop"] = 1
                self.count("kept" if kept else "dropped")

        # Preload and read-back slots
        if preload is not None and model.pending_preload is not preload:
            _, k, value = preload
            mask = (1 << 23) - 1
            expect.update(pl_en=1, pl_bin=k, pl_data=((value[1] & mask) << 23) | (value[0] & mask))
            self.count("preload written")
        if readback is not None and model.pending_readback is not readback:
            expect.update(rr_en=1, rr_bin=readback[1])
            self.count("read-back read")
        for entry in model.packet_log[packets:]:
            self.count(f"opcode {entry['opcode']} {entry.get('outcome', 'applied')}")

        # East port: decision beats and unknown words are not compared
        if e_valid == 0 and e_data is not None:
            expect.update(e_check=1, e_valid=0, e_data=e_data)
            if e_data:
                self.count("response")
        self.lines.append(pack(expect))

    def reset(self, cycles):
        for _ in range(cycles):
            self.lines.append(pack({"rst": 1}))
        self.model.reset()
        self.base = self.model.cycle
        self.history = []
        self.starts = {}
        self.count("reset")

    def idle(self, cycles, packets=0.0):
        for _ in range(cycles):
            if self.random.random() < packets:
                self.cycle(0, 1, self.packet_word())
            else:
                self.cycle()

    def samples(self):
        return self.random.getrandbits(96)

    def window(self, beats, gap=None):
        for b in range(beats):
            if gap is not None and b == gap:
                self.cycle()
            self.cycle(1, int(self.random.random() < 0.05), self.samples())

    def wait_phase(self, phase):
        self.cycle()
        while self.model.phi != phase:
            self.cycle(0, int(self.random.random() < 0.3), self.packet_word())

    # Random packet: every opcode, in-range and out-of-range bins, edge values
    def packet_word(self, opcode=None, k=None):
        rnd = self.random
        if opcode is None:
            opcode = rnd.choice([1, 2, 3, 4, 4, 4, 5, 5, 5, 0, 6, 7, 15])
        word = rnd.getrandbits(92)
        if k is None:
            k = rnd.randrange(65) if rnd.random() < 0.85 else rnd.randrange(65, 128)
        if opcode == 2:
            word = (word & ~1) | int(rnd.random() < 0.8)
        if opcode in (4, 5):
            word = (word & ~0x7F) | k
        if opcode == 4:
            mask = (1 << 23) - 1
            i_value = rnd.choice(COEF_EDGES) if rnd.random() < 0.4 else rnd.randrange(C_MIN, C_MAX + 1)
            q_value = rnd.choice(COEF_EDGES) if rnd.random() < 0.4 else rnd.randrange(C_MIN, C_MAX + 1)
            word &= ~((mask << 16) | (mask << 48))
            word |= ((i_value & mask) << 16) | ((q_value & mask) << 48)
        return (opcode << 92) | word

    def packet(self, opcode=None, k=None):
        self.cycle(0, 1, self.packet_word(opcode, k))

    # Packet-only traffic: every bin preloaded and read back, drops and ignores
    def packets_only(self):
        for k in range(65):
            self.packet(4, k)
            self.idle(self.random.randrange(0, 2 * self.period))
            self.packet(5, k)
            if self.random.random() < 0.3:
                self.packet(5, self.random.randrange(65))
            if self.random.random() < 0.3:
                self.packet(4, self.random.randrange(65))
            self.idle(self.random.randrange(0, self.period), packets=0.2)
        for opcode in range(16):
            self.packet(opcode)
            self.packet(opcode)
            self.idle(2)
        for _ in range(400):
            self.packet()
            if self.random.random() < 0.5:
                self.idle(self.random.randrange(0, self.period))

    # Framing traffic with packets in the idle cycles
    def framing(self, episodes):
        rnd = self.random
        kinds = ["aligned", "aligned", "aligned", "any", "short", "long", "broken",
                 "after drop", "wrong phase", "sample packet", "burst", "busy edge"]
        for _ in range(episodes):
            kind = rnd.choice(kinds)
            self.idle(1 + rnd.randrange(3), packets=0.3)
            if kind == "aligned":
                self.wait_phase(0)
                self.window(8)
            elif kind == "any":
                self.idle(rnd.randrange(0, 2 * self.busy_time), packets=0.1)
                self.window(8)
            elif kind == "short":
                self.window(rnd.randrange(1, 8))
            elif kind == "long":
                self.window(rnd.randrange(9, 13))
            elif kind == "broken":
                self.window(8, gap=rnd.randrange(1, 8))
            elif kind == "after drop":
                beats = rnd.randrange(1, 8)
                self.window(beats)
                self.idle(9 - beats)
                self.window(8)
            elif kind == "wrong phase":
                self.wait_phase(rnd.randrange(1, self.period))
                self.window(8)
            elif kind == "busy edge":
                self.idle(10)
                self.wait_phase(0)
                start = self.model.cycle
                self.window(8)
                offset = rnd.choice([-2, -1, 1, 2])
                while self.model.cycle < start + self.busy_time + offset:
                    self.cycle()
                self.window(8)
                self.count(f"start at T_BUSY {offset:+d}")
            elif kind == "sample packet":
                self.wait_phase(0)
                self.cycle(1, 1, self.packet_word())
                self.window(7)
            else:
                for _ in range(rnd.randrange(2, 6)):
                    self.packet()
            self.idle(1, packets=0.5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--par", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    gen = Generator(args.par, args.seed)

    print(f"ctrl vectors: PAR {args.par}, seed {args.seed}")
    gen.reset(3)
    gen.packets_only()
    print(f"  packets only: {len(gen.lines)} cycles")
    gen.framing(400)
    print(f"  framing: {len(gen.lines)} cycles")
    gen.reset(2)
    gen.window(8)
    gen.idle(5, packets=0.5)
    gen.framing(300)
    gen.reset(4)
    gen.packet(5, 3)
    gen.packet(4, 3)
    gen.framing(200)
    gen.reset(1)
    gen.window(3)
    gen.framing(50)
    print(f"  after resets: {len(gen.lines)} cycles")

    with open(args.out, "w") as out:
        for word in gen.lines:
            out.write(f"{word:0{WORD_BITS // 4}x}\n")
    with open(args.out + ".count", "w") as out:
        out.write(f"{len(gen.lines)}\n")

    # Require every rule and outcome to occur
    required = ["kept", "dropped", "ignored at phase", "ignored inside a window", "accepted at phase 0 while busy",
                "preload written", "read-back read", "response", "reset",
                "start at T_BUSY -1", "start at T_BUSY +1",
                "opcode 1 applied", "opcode 2 applied", "opcode 3 applied",
                "opcode 4 pending", "opcode 4 dropped", "opcode 4 ignored",
                "opcode 5 pending", "opcode 5 dropped", "opcode 5 ignored", "opcode 0 ignored", "opcode 15 ignored"]
    for name in sorted(gen.counts):
        print(f"  {name}: {gen.counts[name]}")
    missing = [name for name in required if gen.counts.get(name, 0) == 0]
    if missing:
        print(f"ctrl vectors: no case of {missing}")
        sys.exit(1)
    print(f"ctrl vectors: {len(gen.lines)} cycles written to {args.out}")


if __name__ == "__main__":
    main()
