# Slice model self-checks and LMS scenario
import argparse
import math
import random
import sys
import traceback

from eq_model import binmul, east_beats, fft_fwd, ifft, mlse, rnd, sat
from eq_slice_model import EqSliceModel, read_package

# Schedule table of the slice specification, PAR = 8 and PAR = 4
SPEC_TABLE = {
    8: {"T_KEEP": 8, "T_X": 19, "T_CA_READ": 21, "T_Y": 24, "T_YOUT": 42, "T_EAST": 66, "T_PUPD": 69,
        "T_EE": 85, "T_CB_READ": 88, "T_CWRITE": 92, "T_W64": 100, "T_BUSY": 100, "P": 10},
    4: {"T_KEEP": 8, "T_X": 20, "T_CA_READ": 22, "T_Y": 36, "T_YOUT": 68, "T_EAST": 112, "T_PUPD": 115,
        "T_EE": 136, "T_CB_READ": 140, "T_CWRITE": 144, "T_W64": 160, "T_BUSY": 160, "P": 20},
}
LOOP_WINDOWS = {8: 8, 4: 7}
FILTER_DELAY = 16
WINDOW_ADVANCE = 88
STREAM_BASE = 64


def unity_delay(d):
    coef = []
    for k in range(65):
        angle = 2 * math.pi * d * k / 128
        coef.append((math.floor(2**19 * math.cos(angle) + 0.5), math.floor(-2**19 * math.sin(angle) + 0.5)))
    return coef


def pack_samples(samples):
    word = 0
    for s, value in enumerate(samples):
        word |= (value & 0x3F) << (6 * s)
    return word


def preload_word(k, value):
    mask = (1 << 23) - 1
    return (4 << 92) | k | ((value[0] & mask) << 16) | ((value[1] & mask) << 48)


def expected_readback(k, value):
    def field(v):
        return sat(rnd(v, 5), 18) & ((1 << 18) - 1)
    return (1 << 43) | (k << 36) | (field(value[0]) << 18) | field(value[1])


class Bench:
    def __init__(self, par):
        self.par = par
        self.model = EqSliceModel(par)
        self.period = self.model.package["P"]
        self.out = []

    @property
    def now(self):
        return self.model.cycle

    def tick(self, valid=0, packet=0, data=0):
        self.out.append(self.model.clock(valid, packet, data))
        return self.out[-1]

    def idle(self, count):
        for _ in range(count):
            self.tick()

    def wait_phase(self, phase):
        while self.model.phi != phase:
            self.tick()

    def packet(self, word):
        cycle = self.now
        self.tick(0, 1, word)
        return cycle

    def window(self, samples, beats=8, gap=None):
        start = self.now
        for b in range(beats):
            chunk = samples[16 * b:16 * b + 16] if 16 * b < len(samples) else [0] * 16
            self.tick(1, 0, pack_samples(chunk))
        self.idle(self.period - beats if gap is None else gap)
        return start

    def preload_all(self, coef):
        for k in range(65):
            self.wait_phase(self.period - 1)
            self.packet(preload_word(k, coef[k]))
        self.idle(3)

    def readback(self, k):
        self.wait_phase(self.period - 2)
        beat = self.packet((5 << 92) | k)
        self.idle(6)
        return beat, self.out[beat + 6]

    def config(self, opcode, fields):
        return self.packet((opcode << 92) | fields)

    def kept(self):
        return [entry for entry in self.model.log if entry.get("status") == "kept"]


def channel_stream(count, noise, seed):
    rng = random.Random(seed)
    symbols = [rng.choice((1, -1)) for _ in range(count + 2)]
    stream = [0] * count
    for n in range(1, count):
        ideal = 16 * (symbols[n] + 0.45 * symbols[n - 1] + 0.15 * symbols[n + 1])
        stream[n] = max(-32, min(31, math.floor(ideal + rng.gauss(0, noise) + 0.5)))
    return symbols, stream


def window_samples(stream, w):
    first = STREAM_BASE + WINDOW_ADVANCE * w - 40
    return stream[first:first + 128]


def decode(beats):
    decisions = []
    for word in beats:
        for j in range(11):
            decisions.append(-1 if (word >> (4 * j + 3)) & 1 else 1)
    return decisions


# Run the LMS scenario and return its figures
def run_scenario(par, windows, step, noise=1.0, seed=3, verbose=True):
    bench = Bench(par)
    pkg = bench.model.package
    coef = unity_delay(FILTER_DELAY)
    bench.preload_all(coef)
    for k in (0, 1, 37, 64):
        _, response = bench.readback(k)
        assert response == (0, expected_readback(k, coef[k])), (k, response)
    bench.config(1, step)
    bench.config(2, 0)
    bench.idle(3)
    symbols, stream = channel_stream(STREAM_BASE + WINDOW_ADVANCE * windows + 200, noise, seed)
    starts = [bench.window(window_samples(stream, w)) for w in range(windows)]
    bench.idle(pkg["T_W64"] + 4)

    # Collect east beats at their scheduled cycles
    decisions = []
    for start in starts:
        beats = bench.out[start + pkg["T_EAST"]:start + pkg["T_EAST"] + 8]
        assert all(valid == 1 for valid, _ in beats), f"window at {start}: missing east beats"
        decisions.append(decode([data for _, data in beats]))
    valid_count = sum(valid for valid, _ in bench.out)
    assert valid_count == 8 * windows, f"{valid_count} east beats for {windows} windows"

    # Find the symbol alignment
    def errors(lag, first=0):
        count = 0
        for w in range(first, windows):
            for index, value in enumerate(decisions[w]):
                n = STREAM_BASE + WINDOW_ADVANCE * w - 8 + 4 + index - FILTER_DELAY + lag
                count += value != symbols[n]
        return count
    lag = min(range(-20, 21), key=errors)
    total = 88 * windows
    ber = errors(lag) / total
    tail_ber = errors(lag, windows // 2) / (88 * (windows - windows // 2))
    mse = [entry["mse"] for entry in bench.kept()]
    result = {"lag": lag, "ber": ber, "tail_ber": tail_ber, "p_est": bench.model.p_est, "mse": mse}
    if verbose:
        print(f"  PAR {par}, step {step}, {windows} windows, noise {noise} LSB")
        print(f"  alignment lag {lag}, BER {ber:.2e} ({errors(lag)} of {total}), second half {tail_ber:.2e}")
        print(f"  final p_est {bench.model.p_est}")
        for first in range(0, windows, 5):
            block = mse[first:first + 5]
            print(f"  windows {first:3d}-{first + len(block) - 1:3d}: MSE {sum(block) / len(block):8.1f}")
    return result


# Directed checks
def check_package_table(par):
    pkg = read_package(par)
    for name, value in SPEC_TABLE[par].items():
        assert pkg[name] == value, (name, pkg[name], value)


def check_preload_and_readback(par):
    bench = Bench(par)
    period = bench.period
    _, response = bench.readback(7)
    assert response == (0, None), "unknown coefficient must read back as None"
    bench.wait_phase(3)
    beat = bench.packet(preload_word(7, (1000, -2000)))
    bench.idle(2 * period)
    written = [k for k, value in enumerate(bench.model.coef) if value != (None, None)]
    assert written == [7]
    bench.wait_phase(5)
    beat = bench.packet((5 << 92) | 7)
    bench.idle(2 * period)
    read_cycle = next(c for c in range(beat + 2, beat + 2 + period) if (c - beat + 5) % period == 0)
    response_cycle = read_cycle + 4
    assert bench.out[response_cycle] == (0, expected_readback(7, (1000, -2000))), bench.out[response_cycle]
    assert all(entry == (0, 0) for c, entry in enumerate(bench.out[beat:]) if beat + c != response_cycle)

    # Drop a second preload while one pends
    bench.wait_phase(3)
    bench.packet(preload_word(9, (11, 12)))
    bench.packet(preload_word(10, (13, 14)))
    bench.idle(2 * period)
    assert bench.model.coef[9] == (11, 12) and bench.model.coef[10] == (None, None)

    # Ignore bins above 64
    bench.wait_phase(3)
    bench.packet(preload_word(65, (1, 1)))
    bench.packet(preload_word(11, (15, 16)))
    bench.idle(2 * period)
    assert bench.model.coef[11] == (15, 16)


def check_preload_slot(par):
    bench = Bench(par)
    bench.wait_phase(0)
    beat = bench.packet(preload_word(3, (5, 6)))
    assert bench.model.coef[3] == (None, None)
    bench.idle(bench.period + 1)
    write = [entry for entry in bench.model.packet_log if entry["cycle"] == beat]
    assert write and write[0]["outcome"] == "pending"
    assert bench.model.writer[3] == f"preload@{beat + bench.period + 1}", bench.model.writer[3]


def frozen_bench(par, coef):
    bench = Bench(par)
    bench.preload_all(coef)
    return bench


def check_frozen_datapath(par):
    coef = unity_delay(FILTER_DELAY)
    bench = frozen_bench(par, coef)
    pkg = bench.model.package
    _, stream = channel_stream(2000, 1.0, 5)
    starts = [bench.window(window_samples(stream, w)) for w in range(4)]
    bench.idle(pkg["T_W64"] + 4)
    assert bench.model.coef == coef, "frozen windows must not write"
    for w, start in enumerate(starts):
        y = ifft(binmul(fft_fwd(window_samples(stream, w)), coef))
        _, dh, rel = mlse(y, bench.kept()[w]["p"])
        beats = [data for _, data in bench.out[start + pkg["T_EAST"]:start + pkg["T_EAST"] + 8]]
        assert beats == east_beats(dh, rel), f"window {w}"
    assert all(entry["update"] == "masked" for entry in bench.kept())


def check_framing(par):
    bench = Bench(par)
    pkg = bench.model.package
    period = bench.period
    samples = [1] * 128
    bench.idle(3)
    first = bench.window(samples)
    bench.idle(1)
    late = bench.window(samples, gap=2 * period - 9)
    aligned = bench.window(samples)
    short = bench.window(samples, beats=7, gap=period - 7)
    long = bench.window(samples, beats=9, gap=period - 9)
    gapped = bench.window(samples, beats=3, gap=1)
    inner = bench.window(samples, beats=4, gap=period - 8)
    bench.idle(pkg["T_W64"] + 2 * period + 3)
    solo = bench.window(samples)
    bench.idle(pkg["T_W64"] + 4)
    status = {entry["start"]: entry["status"] for entry in bench.model.log}
    assert status[first] == "kept" and status[aligned] == "kept" and status[solo] == "kept"
    assert status[late] == "ignored at phase", status[late]
    assert status[short] == "dropped" and status[long] == "dropped" and status[gapped] == "dropped"
    assert status[inner] == "ignored inside a window", status[inner]
    valid_cycles = [c for c, (valid, _) in enumerate(bench.out) if valid]
    expected = [s + pkg["T_EAST"] + i for s in (first, aligned, solo) for i in range(8)]
    assert valid_cycles == expected, (valid_cycles, expected)
    assert (solo - first) % period != 0, "solo window should start at a new phase"


def check_config_delay(par):
    bench = frozen_bench(par, unity_delay(FILTER_DELAY))
    pkg = bench.model.package
    samples = [3] * 128
    start = bench.now
    for offset in range(pkg["T_EE"] + 1):
        if offset < 8:
            bench.tick(1, 0, pack_samples(samples[16 * offset:16 * offset + 16]))
        elif offset == pkg["T_YOUT"] - 2:
            bench.config(3, (1 << 8) | 0x85)
        elif offset == pkg["T_YOUT"] - 1:
            bench.config(3, (1 << 8) | 0x10)
        elif offset == pkg["T_EE"] - 2:
            bench.config(1, 6)
        elif offset == pkg["T_EE"] - 1:
            bench.config(1, 9)
        else:
            bench.tick()
    bench.idle(pkg["T_W64"])
    entry = [e for e in bench.model.log if e["start"] == start][0]
    assert entry["p"] == -123, entry["p"]
    assert entry["step"] == 6, entry["step"]


def check_reset(par):
    coef = unity_delay(FILTER_DELAY)
    bench = frozen_bench(par, coef)
    pkg = bench.model.package
    bench.config(2, 0)
    bench.config(1, 0)
    bench.config(3, 5)
    bench.idle(3)
    _, stream = channel_stream(2000, 1.0, 6)
    for w in range(3):
        bench.window(window_samples(stream, w))
    bench.idle(pkg["T_CWRITE"] - 3 * bench.period)

    # Reset after the first update write with a preload pending
    bench.packet(preload_word(4, (1, 2)))
    assert bench.model.p_est != 0, "p_est should have moved before the reset"
    before = bench.model.coef
    bench.model.reset()
    assert bench.model.p_est == 0 and bench.model.phi == 0
    assert bench.model.config == {"step": 15, "frozen": 1, "override": 0, "override_value": 0}
    after = bench.now
    bench.idle(pkg["T_W64"] + 10)
    assert all(valid == 0 and data == 0 for valid, data in bench.out[after:])
    assert bench.model.coef == before and before != coef, "reset must keep a partial update"
    assert [entry["update"] for entry in bench.kept()] == ["partial", "lost", "lost"]

    # Reset with a read-back response in flight
    bench.wait_phase(bench.period - 2)
    beat = bench.packet((5 << 92) | 3)
    bench.idle(3)
    bench.model.reset()
    bench.idle(10)
    assert all(valid == 0 and data == 0 for valid, data in bench.out[beat:])


def stream_windows(bench, samples, packets):
    start = bench.now
    period = bench.period
    snapshots = []
    for offset in range(period * len(samples)):
        w, beat = divmod(offset, period)
        if beat < 8:
            bench.tick(1, 0, pack_samples(samples[w][16 * beat:16 * beat + 16]))
        elif offset in packets:
            bench.tick(0, 1, packets[offset])
        else:
            bench.tick()
        snapshots.append((bench.model.coef, list(bench.model.writer)))
    return start, snapshots


def adapting_bench(par, frozen=0):
    bench = Bench(par)
    bench.preload_all(unity_delay(FILTER_DELAY))
    bench.config(2, frozen)
    bench.config(1, 0)
    bench.idle(3)
    _, stream = channel_stream(3000, 1.0, 8)
    return bench, [window_samples(stream, w) for w in range(12)]


def check_readback_after_bin64_write(par):
    bench, samples = adapting_bench(par)
    read = bench.model.package["T_W64"]
    start, snapshots = stream_windows(bench, samples, {read - 2: (5 << 92) | 64})
    bench.idle(8)
    assert snapshots[read][0][64] != snapshots[read - 1][0][64], "no bin 64 write in the read cycle"
    assert snapshots[read][1][64] == f"window {bench.kept()[0]['window']}"
    assert bench.out[start + read + 4] == (0, expected_readback(64, snapshots[read][0][64]))


def check_preload_against_update(par):
    pkg = read_package(par)
    land = next(c for c in range(pkg["T_CB_READ"], pkg["T_CWRITE"]) if c % pkg["P"] == pkg["PHI_PL"])
    target = 8
    value = (12345, -6789)
    for frozen in (0, 1):
        bench, samples = adapting_bench(par, frozen)
        start, snapshots = stream_windows(bench, samples, {land - 2: preload_word(target, value)})
        bench.idle(pkg["T_W64"] + 4)
        assert snapshots[land][0][target] == value and snapshots[land - 1][0][target] != value
        first = bench.kept()[0]
        if frozen:
            assert bench.model.coef[target] == value, "a preload must stick while frozen"
            assert all(entry["update"] == "masked" for entry in bench.kept())
        else:
            write = pkg["T_CWRITE"]
            assert snapshots[write][1][target] == f"window {first['window']}"
            assert snapshots[write][0][target] != value, "the update must overwrite the preload"


def check_unknown_coefficients(par):
    bench = Bench(par)
    pkg = bench.model.package
    start = bench.window([2] * 128)
    bench.idle(pkg["T_W64"] + 4)
    beats = bench.out[start + pkg["T_EAST"]:start + pkg["T_EAST"] + 8]
    assert beats == [(1, None)] * 8, beats
    assert bench.model.p_est is None

    # Spread one unknown bin through an update, keeping the Q of bins 0 and 64
    bench = Bench(par)
    coef = unity_delay(FILTER_DELAY)
    for k in range(65):
        if k != 5:
            bench.wait_phase(bench.period - 1)
            bench.packet(preload_word(k, coef[k]))
    bench.config(2, 0)
    bench.idle(3)
    bench.window([2] * 128)
    bench.idle(pkg["T_W64"] + 4)
    result = bench.model.coef
    assert result[0] == (None, coef[0][1]) and result[64] == (None, coef[64][1]), (result[0], result[64])
    assert all(result[k] == (None, None) for k in range(1, 64))


def check_override_holds(par):
    bench = Bench(par)
    bench.preload_all(unity_delay(FILTER_DELAY))
    bench.config(2, 1)
    bench.config(3, (1 << 8) | 0)
    bench.idle(3)
    _, stream = channel_stream(STREAM_BASE + WINDOW_ADVANCE * 16 + 200, 1.0, 9)
    for w in range(6):
        bench.window(window_samples(stream, w))
    bench.idle(bench.model.package["T_W64"] + 4)
    assert bench.model.p_est == 0, bench.model.p_est

    # Release the override and expect the estimate to move again
    bench.config(3, 0)
    bench.idle(3)
    for w in range(6, 12):
        bench.window(window_samples(stream, w))
    bench.idle(bench.model.package["T_W64"] + 4)
    assert bench.model.p_est not in (0, None), bench.model.p_est


def check_loop_delays(par):
    bench = Bench(par)
    bench.preload_all(unity_delay(FILTER_DELAY))
    bench.config(1, 12)
    bench.config(2, 0)
    bench.idle(3)
    _, stream = channel_stream(STREAM_BASE + WINDOW_ADVANCE * 24 + 200, 1.0, 7)
    for w in range(20):
        bench.window(window_samples(stream, w))
    bench.idle(bench.model.package["T_W64"] + 4)
    kept = bench.kept()
    loop = LOOP_WINDOWS[par]
    for w, entry in enumerate(kept):
        updates = [int(name.split()[1]) for name in entry["coef_seen"] if name.startswith("window")]
        newest = max(updates) if updates else None
        expected = kept[w - loop]["window"] if w >= loop else None
        assert newest == expected, (w, newest, expected)
        if w >= 3:
            assert entry["p"] == kept[w - 3]["p_est_after"], (w, entry["p"])
        assert entry["update"] == "written"

        # Expect every base one window old, bin 64 included
        if w >= 2:
            assert entry["column_base"] == [f"window {kept[w - 1]['window']}"], (w, entry["column_base"])
            assert entry["bin64_base"] == f"window {kept[w - 1]['window']}", (w, entry["bin64_base"])


def check_scenario(par):
    result = run_scenario(par, 40, 3)
    assert result["lag"] == 0, result["lag"]
    assert result["ber"] <= 1e-3


def check_lms_converges(par):
    result = run_scenario(par, 150, 0, verbose=False)
    mse = result["mse"]
    early = sum(mse[10:20]) / 10
    late = sum(mse[-20:]) / 20
    print(f"  step 0: MSE windows 10-19 {early:.1f}, last 20 {late:.1f}, BER {result['ber']:.2e}")
    assert late < 0.5 * early


CHECKS = [check_package_table, check_preload_and_readback, check_preload_slot, check_frozen_datapath,
          check_framing, check_config_delay, check_reset, check_override_holds, check_readback_after_bin64_write,
          check_preload_against_update, check_unknown_coefficients, check_loop_delays, check_scenario,
          check_lms_converges]


def sweep(par, windows, steps, noise):
    print(f"slice_model: step sweep, PAR {par}, {windows} windows, noise {noise} LSB")
    for step in steps:
        result = run_scenario(par, windows, step, noise, verbose=False)
        mse = result["mse"]
        fifth = max(1, windows // 5)
        segments = [mse[first:first + fifth] for first in range(0, windows - fifth + 1, fifth)]
        means = " ".join(f"{sum(part) / len(part):7.1f}" for part in segments)
        print(f"  step {step:2d}: MSE by fifths {means}, BER {result['ber']:.2e}, "
              f"p_est {result['p_est']}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--par", type=int, nargs="+", default=[8, 4])
    parser.add_argument("--windows", type=int, default=200)
    parser.add_argument("--steps", type=int, nargs="+", default=list(range(0, 8)))
    parser.add_argument("--noise", type=float, default=1.0)
    args = parser.parse_args()
    if args.sweep:
        for par in args.par:
            sweep(par, args.windows, args.steps, args.noise)
        return 0
    passed = 0
    failed = 0
    for par in args.par:
        for check in CHECKS:
            name = f"{check.__name__} PAR {par}"
            print(f"slice_model: running {name}", flush=True)
            try:
                check(par)
            except Exception:
                failed += 1
                print(f"slice_model: FAIL {name}")
                traceback.print_exc(limit=4)
            else:
                passed += 1
                print(f"slice_model: pass {name}")
    print(f"slice_model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
