import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import hae_model as model
import make_cases


def single_hop_stream(hops, length):
    stream = model.Stream.blank(length)
    for cycle, i, q in hops:
        stream.trigger[cycle] = 1
        stream.data[cycle:cycle + model.SEGMENT_SAMPLES] = model.join_samples(i, q)
    return stream


def settling_hop(delay, phase_degrees, amplitude=16000.0, waveform=make_cases.SETTLING, noise=0.0, seed=1):
    time = np.arange(model.SEGMENT_SAMPLES) - delay
    turns = waveform.phase(time) + phase_degrees / 360
    values = amplitude * np.exp(2j * np.pi * turns)
    if noise:
        random = np.random.default_rng(seed)
        values += noise * (random.standard_normal(values.size) + 1j * random.standard_normal(values.size))
    return np.round(values.real).astype(np.int64), np.round(values.imag).astype(np.int64)


def signed_words(record):
    words = np.array(record[1:], dtype=np.uint64)
    sum_i = (words >> np.uint64(32)).astype(np.int64)
    sum_q = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    return np.where(sum_i >= 1 << 31, sum_i - (1 << 32), sum_i), np.where(sum_q >= 1 << 31, sum_q - (1 << 32), sum_q)


# FIRST HOP

def test_first_hop_is_exact():
    random = np.random.default_rng(7)
    i = random.integers(-32768, 32768, model.SEGMENT_SAMPLES)
    q = random.integers(-32768, 32768, model.SEGMENT_SAMPLES)
    i[:4] = [-32768, 32767, 0, -1]
    q[:4] = [32767, -32768, -1, 0]
    stream = single_hop_stream([(5, i, q)], 2200)
    result = model.run(stream, 0, 0x0000_1234, model.Schedule())
    sum_i, sum_q = signed_words(result.record)
    assert np.array_equal(sum_i, i) and np.array_equal(sum_q, q)
    assert result.record[0] == 0x1234_0000
    assert result.counters["CLIPPED"] == 0


# INTEGER DELAY

def test_integer_delay_adds_exactly():
    i, q = settling_hop(8.0, 30.0, noise=40.0)
    # Zeros just outside the template window make the two neighbours of the peak equal.
    i[[7, 264]] = 0
    q[[7, 264]] = 0
    shift = 3
    later_i = np.concatenate([np.zeros(shift, np.int64), i[:-shift]])
    later_q = np.concatenate([np.zeros(shift, np.int64), q[:-shift]])
    stream = single_hop_stream([(10, i, q), (2510, later_i, later_q)], 4700)
    result = model.run(stream, 1, 0, model.Schedule())
    alignment = result.triggers[1]["alignment"]
    assert (alignment.accept, alignment.lag, alignment.fraction, alignment.phase) == (True, 8 + shift, 0, 0)
    assert alignment.i0 == shift and alignment.taps == model.FIRST_HOP_TAPS
    sum_i, sum_q = signed_words(result.record)
    shifted_i = np.concatenate([i[:-shift], np.zeros(shift, np.int64)])
    shifted_q = np.concatenate([q[:-shift], np.zeros(shift, np.int64)])
    cosine, sine = model.cordic_rotate(0)
    expected_i = i + ((shifted_i * cosine + shifted_q * sine + 8192) >> 14)
    expected_q = q + ((shifted_q * cosine - shifted_i * sine + 8192) >> 14)
    assert np.array_equal(sum_i, expected_i) and np.array_equal(sum_q, expected_q)
    # The derotation vector at phase 0 is (16383, 4), not (16384, 0), so the plain sum is met within a few LSB.
    assert np.abs(sum_i - (i + shifted_i)).max() <= 5 and np.abs(sum_q - (q + shifted_q)).max() <= 5
    assert np.array_equal(sum_i[-shift:], i[-shift:])


# REJECTION

def test_rejection_rules():
    ramp = [10, 20, 30, 40, 50, 60, 70, 80, 70, 60, 50, 40, 30, 20, 10, 5]
    assert model.pick_peak(ramp) == (True, 7, 0)
    assert model.pick_peak([100] + [50] * 15) == (False, 0, 0)
    assert model.pick_peak([50] * 15 + [100]) == (False, 15, 0)
    assert model.pick_peak([0] * 16) == (False, 0, 0)
    assert model.pick_peak([10, 90, 90] + [10] * 13)[0] is False
    assert model.pick_peak([10] * 5 + [80, 100, 80] + [10] * 8)[0] is True
    assert model.pick_peak([10, 100, 50] + [10] * 13) == (True, 1, 128 * 40 // 140)
    assert model.pick_peak([50, 100, 10] + [10] * 13) == (True, 1, -(128 * 40 // 140))
    assert model.pick_peak([10] * 13 + [50, 100, 75]) == (True, 14, 42)
    assert model.pick_peak([10] * 13 + [75, 100, 50]) == (True, 14, -42)


def test_reject_case_record_holds_good_hops_only():
    case = make_cases.reject(make_cases.CASE_LANES)
    stream = case.stream()
    full = model.run(stream, case.hops_register, case.tag_register, model.Schedule())
    for hop in case.hops:
        if hop.expect == "rejected":
            stream.trigger[hop.cycle] = 0
    good = model.run(stream, case.hops_register, case.tag_register, model.Schedule())
    assert full.counters["REJECTED"] == 3 and good.counters["REJECTED"] == 0
    assert full.record == good.record


# EDGE TAPS

def test_edge_taps_stay_inside_the_hop():
    samples = np.arange(model.SEGMENT_SAMPLES)
    for i0 in range(-8, 7):
        positions, inside = model.tap_positions(i0)
        assert positions[inside].min() >= 0 and positions[inside].max() <= model.SEGMENT_SAMPLES - 1
        zero_tap = ~inside.all(axis=1)
        assert np.array_equal(zero_tap, (samples < 1 - i0) | (samples > 2045 - i0))
    hop = np.full(model.SEGMENT_SAMPLES, 1000, np.int64)
    for i0, m, outside in ((-8, 1, 0), (6, 255, model.SEGMENT_SAMPLES - 1)):
        y_i, _ = model.interpolate(hop, hop, i0, model.coefficients(m))
        assert y_i[outside] == 0 and abs(y_i[model.SEGMENT_SAMPLES // 2] - 1000) <= 1


def test_coefficients():
    assert model.coefficients(0) == (0, 16384, 0, 0)
    assert model.coefficients(128) == (-1024, 9216, 9216, -1024)
    for m in range(256):
        assert abs(sum(model.coefficients(m)) - 16384) <= 3


# SUMS

def test_full_scale_sums_fit_32_bits():
    sums = np.zeros(2, np.int64)
    samples = np.array([32767, -32768], np.int64)
    for hop in range(65536):
        sums = model.accumulate(sums, samples, hop == 0)
    assert sums.tolist() == [32767 * 65536, -(1 << 31)]
    try:
        model.accumulate(sums, samples, False)
    except OverflowError:
        pass
    else:
        raise AssertionError("a 65,537th full-scale sample must leave 32 bits")


def test_full_scale_case_clips_and_grows():
    result, problems = make_cases.check_case(make_cases.CASES / "fullscale")
    assert not problems
    sum_i, sum_q = signed_words(result.record)
    assert result.counters["CLIPPED"] > 1000
    assert max(np.abs(sum_i).max(), np.abs(sum_q).max()) > 2 * 65536


# CORDIC

def test_cordic_accuracy():
    for degrees in range(0, 360, 5):
        angle = math.radians(degrees + 0.3)
        real = round(4_000_000 * math.cos(angle))
        imaginary = round(4_000_000 * math.sin(angle))
        magnitude, phase = model.cordic_vector(real, imaginary)
        assert abs(magnitude - 1.646760 * 4_000_000) < 40
        assert abs(model.signed(phase - round(angle * 65536 / (2 * math.pi)), 16)) <= 3
        cosine, sine = model.cordic_rotate(phase)
        assert abs(cosine - 16384 * math.cos(phase * 2 * math.pi / 65536)) <= 10
        assert abs(sine - 16384 * math.sin(phase * 2 * math.pi / 65536)) <= 10


# PHASE AT THE FRACTIONAL PEAK

def phase_error(out_i, out_q, reference_i, reference_q):
    settled = slice(300, 2000)
    product = (out_i[settled] + 1j * out_q[settled]) * (reference_i[settled] - 1j * reference_q[settled])
    return math.degrees(np.angle(product.sum()))


def aligned_output(alignment, hop_i, hop_q, phase=None):
    cosine, sine = (alignment.cosine, alignment.sine) if phase is None else model.cordic_rotate(phase)
    y_i, y_q = model.interpolate(hop_i, hop_q, alignment.i0, alignment.taps)
    out_i, out_q, _ = model.derotate(y_i, y_q, cosine, sine)
    return out_i, out_q


def test_phase_at_fractional_peak():
    reference_i, reference_q = settling_hop(8.0, 0.0, waveform=make_cases.OFFSET)
    template_i = reference_i[8:264]
    template_q = reference_q[8:264]
    errors = {}
    for delay in (8.0, 8.4):
        hop_i, hop_q = settling_hop(delay, 70.0, waveform=make_cases.OFFSET)
        alignment = model.align(hop_i, hop_q, template_i, template_q)
        assert alignment.accept and alignment.lag == 8
        errors[delay] = phase_error(*aligned_output(alignment, hop_i, hop_q), reference_i, reference_q)
        if delay == 8.4:
            _, phases = zip(*(model.cordic_vector(re, im) for re, im in
                              zip(*model.correlate(hop_i, hop_q, template_i, template_q))))
            at_peak = aligned_output(alignment, hop_i, hop_q, phases[alignment.lag])
            errors["peak lag only"] = phase_error(*at_peak, reference_i, reference_q)
    assert abs(errors[8.0]) < 0.5
    assert abs(errors[8.4]) < 1.0
    assert abs(errors["peak lag only"]) > 10.0


# SCHEDULE

def test_schedule_is_monotonic():
    rows = model.schedule_table()
    repeats = [row[2] for row in rows]
    starts = [row[3] for row in rows]
    ends = [row[4] for row in rows]
    assert repeats == sorted(repeats, reverse=True)
    assert starts == sorted(starts, reverse=True) and ends == sorted(ends, reverse=True)
    assert all(repeat >= model.SEGMENT_SAMPLES for repeat in repeats)
    assert repeats[1] <= 2500 and model.steady_state(4, 2500)[0]
    assert round(rows[0][5]) == 2 and rows[1][5] == 1.0


def test_schedule_matches_the_rtl():
    # Cycles measured on the RTL: correlator start to done and done to the alignment result by lane count,
    # and the second hop of the workload case at 2 lanes.
    for lanes, correlation, rejected, accepted in ((2, 2073, 36, 79), (4, 1051, 68, 111), (8, 543, 132, 175)):
        schedule = model.Schedule(lanes)
        assert schedule.correlation_cycles == correlation
        assert (schedule.align_cycles(False), schedule.align_cycles(True)) == (rejected, accepted)
    case = make_cases.workload(2)
    result = model.run(case.stream(), case.hops_register, case.tag_register, model.Schedule(2))
    second = result.triggers[1]
    assert second["cycle"] == 2540 and second["correlation_start"] == 2814 and second["take"] == 4967
    assert second["accumulation"] == (4968, 7034) and second["update_finish"] == 5252
    assert second["segment_free"] == 7022


def test_timing_near_a_boundary_is_dont_care():
    case = make_cases.runend(make_cases.CASE_LANES)
    nominal = model.run(case.stream(), case.hops_register, case.tag_register, model.Schedule())
    case.hops[-2].cycle = nominal.run_end - model.TIMING_MARGIN // 2
    _, _, config = make_cases.expectations(case, case.stream(), make_cases.CASE_LANES)
    fields = dict(zip(make_cases.CONFIG_FIELDS, config))
    assert fields["OVERRUNS"] == make_cases.DONT_CARE and fields["IGNORED"] == make_cases.DONT_CARE
    assert fields["SNAP_HOPS"] == 3 and fields["CANCELLED"] == 1 and fields["TAG_MISSES"] == 0


# SEED RULE

def test_second_run_reseeds_the_template():
    first = make_cases.seed_a(make_cases.CASE_LANES)
    second = make_cases.seed_b(make_cases.CASE_LANES)
    after_first = model.run(first.stream(), first.hops_register, first.tag_register, model.Schedule())
    chained = model.run(second.stream(), second.hops_register, second.tag_register, model.Schedule(),
                        after_first.templates)
    alone = model.run(second.stream(), second.hops_register, second.tag_register, model.Schedule())
    assert chained.record == alone.record
    stream_a = first.stream()
    stream_b = second.stream()
    hop_a = model.split_samples(stream_a.data[first.hops[0].cycle:first.hops[0].cycle + 264])
    hop_b = model.split_samples(stream_b.data[second.hops[1].cycle:second.hops[1].cycle + 2048])
    own = chained.triggers[1]["alignment"]
    stale = model.align(hop_b[0], hop_b[1], hop_a[0][8:264], hop_a[1][8:264])
    assert (stale.accept, stale.lag, stale.fraction) != (own.accept, own.lag, own.fraction)


# CASE FILES

def test_case_files_match_the_model():
    previous = {}
    for folder in sorted(make_cases.CASES.iterdir()):
        if not folder.is_dir():
            continue
        before = make_cases.FOLLOWS.get(folder.name)
        if before and before not in previous:
            previous[before], _ = make_cases.check_case(make_cases.CASES / before)
        result, problems = make_cases.check_case(folder, previous=previous.get(before))
        previous[folder.name] = result
        assert not problems, f"{folder.name}: " + "; ".join(problems[:5])
        for path in folder.glob("*.hex"):
            assert path.read_text().startswith("// " + make_cases.GENERATED)


if __name__ == "__main__":
    failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass  {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL  {name}: {type(error).__name__}: {error}")
    print(f"{failed} failed")
    sys.exit(1 if failed else 0)
