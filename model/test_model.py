import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from trieste_eq_model import (  # noqa: E402
    CMA_X, EVENT_LATE, START, Commit, Geometry, TriesteModel, coefficient, filter_output, gradient,
    is_late, pack_samples, package_taps, ring_radius, run_control, saturate, tap_error, update_tap,
)


def test_taps_from_package():
    geometry = Geometry(package_taps())
    assert geometry.taps == 3
    assert (geometry.ntap, geometry.wpt, geometry.centre) == (6, 4, 2)
    assert geometry.id_value == 0x5445_0304


def test_geometry_at_five_taps():
    geometry = Geometry(5)
    assert (geometry.ntap, geometry.wpt, geometry.centre) == (10, 6, 4)
    assert geometry.id_value == 0x5445_0506


def test_rounding_half_up():
    assert coefficient(512) == 1
    assert coefficient(511) == 0
    assert coefficient(-512) == 0
    assert coefficient(-513) == -1
    assert filter_output(16) == 1
    assert filter_output(15) == 0
    assert filter_output(-16) == 0
    assert filter_output(-17) == -1

    # y = (1, 0) gives P = 1, so y*d = R - 1
    assert tap_error(1, 0, 4097) == (1, 0)
    assert tap_error(1, 0, 4096) == (0, 0)
    assert tap_error(-1, 0, 4097) == (0, 0)
    assert tap_error(-1, 0, 4098) == (-1, 0)


def test_saturation():
    assert coefficient(131071) == 127
    assert coefficient(-131072) == -128
    assert filter_output(81920) == 127
    assert filter_output(-81920) == -128
    assert update_tap(131071, 1, 0) == 131071
    assert update_tap(131000, 512, 7) == 131071
    assert update_tap(-131072, -1, 0) == -131072
    assert update_tap(-131000, -512, 7) == -131072
    assert saturate(-(-131072), 18) == 131071
    assert tap_error(100, 0, 0) == (-8, 0)
    assert tap_error(-100, 0, 0) == (7, 0)


def test_mma_ring_thresholds():
    rings = (100, 200, 400)
    assert ring_radius(149, True, 0, *rings) == 100
    assert ring_radius(150, True, 0, *rings) == 200
    assert ring_radius(299, True, 0, *rings) == 200
    assert ring_radius(300, True, 0, *rings) == 400
    assert ring_radius(32768, True, 0, 65535, 65535, 65535) == 65535
    assert ring_radius(300, False, 1234, *rings) == 1234


def test_late_rule():
    apply = 0x1000
    assert not is_late(apply, apply)
    assert is_late(apply + 1, apply)
    assert is_late(apply + (1 << 31) - 1, apply)
    assert not is_late(apply + (1 << 31), apply)
    assert is_late(0x0000_0005, 0xFFFF_FFFE)
    assert not is_late(0xFFFF_FFFE, 0x0000_0005)


def late_commit(distance):
    """A command written in cycle 10 whose APPLY lies distance cycles back."""
    geometry = Geometry(5)
    cycles = 40
    commit = Commit(apply=(10 - distance) & 0xFFFF_FFFF, write_cycle=10)
    return run_control(geometry, [0] * cycles, [0] * cycles, [commit], cycles)


def test_late_rule_in_control():
    on_time = late_commit(0)
    assert [(c, late) for c, _, late, _ in on_time.commits] == [(10, False)]
    assert on_time.effective[11] == 10
    one = late_commit(1)
    assert [(c, late) for c, _, late, _ in one.commits] == [(10, True)]
    assert (10, EVENT_LATE) in one.events
    longest = late_commit((1 << 31) - 1)
    assert [(c, late) for c, _, late, _ in longest.commits] == [(10, True)]
    ahead = late_commit(1 << 31)
    assert ahead.commits == []
    assert ahead.pending_commit is not None


def numbered_taps(geometry):
    taps = []
    for index in range(geometry.ntap):
        taps += [1000 * (index + 1), -(1000 * (index + 1) + 7)]
    return taps


def test_seed_taps_5():
    geometry = Geometry(5)
    assert geometry.centre == 4
    x = numbered_taps(geometry)
    y = geometry.seed(x)
    for n in range(5):
        source = 4 - n
        assert (y[2 * n], y[2 * n + 1]) == (x[2 * source], -x[2 * source + 1])
        assert (y[2 * (5 + n)], y[2 * (5 + n) + 1]) == (-x[2 * (5 + source)], x[2 * (5 + source) + 1])


def test_seed_taps_6():
    geometry = Geometry(6)
    assert (geometry.centre, geometry.wpt) == (4, 7)
    x = numbered_taps(geometry)
    y = geometry.seed(x)
    for n in range(5):
        source = 4 - n
        assert (y[2 * n], y[2 * n + 1]) == (x[2 * source], -x[2 * source + 1])
        assert (y[2 * (6 + n)], y[2 * (6 + n) + 1]) == (-x[2 * (6 + source)], x[2 * (6 + source) + 1])
    assert y[10:12] == [0, 0]
    assert y[22:24] == [0, 0]


def test_seed_saturation():
    geometry = Geometry(5)
    x = [0] * 20
    x[2 * 4 + 1] = -131072
    x[2 * 9] = -131072
    x[2 * 9 + 1] = -131072
    y = geometry.seed(x)
    assert y[1] == 131071
    assert (y[10], y[11]) == (131071, -131072)


def test_gradient_sign():
    assert gradient(1, 0, 0, -32) == (0, 32)
    assert gradient(0, 4, 0, -32) == (-128, 0)
    assert gradient(2, 3, -32, -32) == (-160, -32)
    assert gradient(-8, -8, -32, -32) == (512, 0)
    for e_i, e_q, s_i, s_q in ((2, 3, -32, -32), (-5, 7, 0, -32), (7, -8, -32, 31)):
        product = complex(e_i, e_q) * complex(s_i, -s_q)
        assert gradient(e_i, e_q, s_i, s_q) == (product.real, product.imag)


def test_q_minus_32_update():
    """One window with samples (0, -32) adapts tile 2 (lane 1, X)."""
    model = TriesteModel(5)
    geometry = model.geometry
    spike = [0] * 20
    spike[4] = 32768
    memory = {}
    for base in (geometry.startup_x, geometry.startup_y):
        for w, word in enumerate(geometry.words(spike)):
            memory[base + w] = word
    cycles = 80
    window_cycle = 50
    valid = [0] * cycles
    data = [0] * cycles
    valid[window_cycle] = 1
    data[window_cycle] = pack_samples([(0, -32)] * 8, [(0, 0)] * 8)
    registers = dict(MU=0, HOLD=0, R_CMA=0, R_MMA0=0, R_MMA1=0, R_MMA2=0, DUR_X=0, DUR_ALL=0)
    commits = [Commit(apply=20, command=START, registers=registers, write_cycle=5)]
    result = model.run(valid, data, commits, memory, cycles, record_taps=True)
    assert result.control.phase[window_cycle + 10] == CMA_X

    # y = (0, -32), P = 1024, d = -1024, e = (0, 4), g = e*conj(s) = (-128, 0)
    assert result.symbols[window_cycle][2] == (0, -32)
    assert result.errors[window_cycle][2] == (0, 4)
    assert result.taps(window_cycle + 12)[2] == tuple(spike)
    updated = list(spike)
    for index in range(3):
        updated[2 * index] -= 128
    assert result.taps(window_cycle + 13)[2] == tuple(updated)
    assert result.out_valid[window_cycle + 8] == 1
    assert (result.out_data[window_cycle + 8] >> 16) & 0xFFFF == 0xE000


def test_operation_cycle_tables():
    """LOAD, SEED and SNAPSHOT timing with no valid input, so no tap adapts."""
    model = TriesteModel(5)
    geometry = model.geometry
    wpt = geometry.wpt
    x_set = numbered_taps(geometry)
    y_set = [-value for value in x_set]
    memory = {}
    for base, taps in ((geometry.startup_x, x_set), (geometry.startup_y, y_set)):
        for w, word in enumerate(geometry.words(taps)):
            memory[base + w] = word
    cycles = 300
    commits = [
        Commit(apply=20, command=START, write_cycle=5),
        Commit(apply=60, command=6, write_cycle=40),
        Commit(apply=200, command=4, slot=3, write_cycle=150),
    ]
    result = model.run([0] * cycles, [0] * cycles, commits, memory, cycles, record_taps=True)

    # LOAD from cycle 21: word n written at edge(21 + n + 4)
    for n in range(2 * wpt):
        tile = 0 if n < wpt else 1
        before = geometry.words(list(result.taps(21 + n + 4)[tile]))[n % wpt]
        after = geometry.words(list(result.taps(21 + n + 5)[tile]))[n % wpt]
        assert before == 0
        assert after == memory[geometry.startup_x + n]
    assert list(result.taps(40)[6]) == x_set
    assert list(result.taps(40)[7]) == y_set

    # SEED from cycle 61: lane k writes word w at edge(61 + 16k + 10 + w + 2)
    seeded = geometry.seed(x_set)
    for lane in range(4):
        last = 61 + 16 * lane + wpt + 4 + wpt - 1 + 2
        assert list(result.taps(last)[2 * lane + 1]) != seeded
        assert list(result.taps(last + 1)[2 * lane + 1]) == seeded
    assert result.control.busy[61 + geometry.seed_length - 1]
    assert not result.control.busy[61 + geometry.seed_length]

    # SNAPSHOT from cycle 201 into slot 3
    for tile in range(8):
        expected = geometry.words(list(result.final_taps[tile]))
        for w in range(wpt):
            address = 8 * wpt * 3 + wpt * tile + w
            write_cycle = 201 + wpt * tile + w + 4
            assert result.memory_at(write_cycle + 1, address) == expected[w]
            assert result.memory_at(write_cycle, address) is None
