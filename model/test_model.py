# Reference model self-tests

import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edec_model as model
import gen_cases

TABLE = model.CdfTable()
_built = {}


def built(name):
    if name not in _built:
        _built[name] = gen_cases.build_case(name)
    return _built[name]


def random_pass(rng, length, escape_rate):
    symbols = []
    for _ in range(length):
        klass = rng.randrange(model.CLASSES)
        if rng.random() < escape_rate:
            residual = rng.choice([-128, 127, -8, 8, rng.randint(9, 127), -rng.randint(9, 128)])
        else:
            residual = rng.randint(-7, 7)
        symbols.append((klass, residual))
    return symbols


def decode_pass(words, symbols):
    stream = model.WordStream(words)
    states = [stream.word() for _ in range(model.SUBSTREAMS)]
    residuals = []
    for index, (klass, _) in enumerate(symbols):
        before = stream.position * 2 - (1 if stream.pending is not None else 0)
        substream = index % model.SUBSTREAMS
        states[substream], residual = model.decode_symbol(states[substream], TABLE.starts[klass], stream)
        after = stream.position * 2 - (1 if stream.pending is not None else 0)
        assert after - before <= 2, "a symbol used more than two units"
        residuals.append(residual)
    stream.align()
    return residuals, states, stream.position


# CDF table

def test_cdf_table():
    assert abs(model.class_scale(0) - 0.11) < 1e-9 and abs(model.class_scale(63) - 20.0) < 1e-9
    for klass in range(model.CLASSES):
        starts = TABLE.starts[klass]
        assert model.row_is_valid(starts), f"class {klass} row is not strictly increasing"
        assert sum(TABLE.frequencies[klass]) == model.PROB_SCALE
        assert model.unpack_cdf_row(model.pack_cdf_row(starts)) == starts
    escapes = [TABLE.frequencies[k][model.ESCAPE] for k in range(model.CLASSES)]
    assert escapes == sorted(escapes) and escapes[0] == 1 and escapes[-1] > 2048


# rANS coder

def test_round_trip_random_passes():
    rng = random.Random(11)
    for trial in range(300):
        symbols = random_pass(rng, rng.choice([8, 16, 24, 200, 1000]), rng.choice([0.0, 0.01, 0.3, 1.0]))
        words = model.encode_pass(symbols, TABLE)
        residuals, states, used = decode_pass(words, symbols)
        assert residuals == [r for _, r in symbols], f"trial {trial} decoded wrong residuals"
        assert states == [model.STATE_LOW] * model.SUBSTREAMS
        assert used == len(words)


def test_two_escapes_on_one_substream():
    symbols = [(63, 5)] * 8
    symbols[0], symbols[4] = (0, -128), (0, 127)
    symbols += [(0, 0)] * 8
    words = model.encode_pass(symbols, TABLE)
    residuals, states, used = decode_pass(words, symbols)
    assert residuals == [r for _, r in symbols]
    assert states == [model.STATE_LOW] * model.SUBSTREAMS and used == len(words)


def test_odd_unit_padding():
    rng = random.Random(12)
    seen = set()
    for _ in range(200):
        symbols = random_pass(rng, 8, 0.2)
        words = model.encode_pass(symbols, TABLE)
        stream = model.WordStream(words)
        states = [stream.word() for _ in range(model.SUBSTREAMS)]
        for index, (klass, _) in enumerate(symbols):
            states[index % 4], _ = model.decode_symbol(states[index % 4], TABLE.starts[klass], stream)
        odd = stream.pending is not None
        seen.add(odd)
        if odd:
            assert stream.pending == 0, "padding half is not zero"
        assert stream.position == len(words)
    assert seen == {False, True}


def test_escape_outside_tail_refused():
    try:
        model.encode_pass([(10, 128)] * 8, TABLE)
    except ValueError:
        return
    raise AssertionError("residual 128 was encoded")


# Arithmetic

def test_dequantization():
    assert model.dequantize(-7, 0, 64) == -7
    assert model.dequantize(3, 2, 64) == 4
    assert model.dequantize(3, -2, 64) == 3
    assert model.dequantize(0, -1, 64) == 0
    assert model.dequantize(0, -3, 64) == -1
    assert model.dequantize(127, 127, 255) == 127
    assert model.dequantize(-128, -128, 255) == -128
    assert model.dequantize(100, 50, 0) == 0


def test_context_network():
    weights = model.ChannelWeights(w1=[[64, 0, 0, 0], [0, 64, 0, 0], [-64, 0, 0, 0], [1, 1, 1, 1]],
                                   wm=[1, 0, 0, 0], ws=[0, 0, 0, 2], wmh=64, wsh=64,
                                   b1=[0, 32, 0, -4], bm=-1, bs=0)
    assert model.context_features(weights, [3, -2, 0, 0]) == [3, 0, 0, 0]
    assert model.context_features(weights, [127, 127, 127, 127])[1] == 127
    assert model.context_outputs(weights, [0, 0, 0, 0], 0, 5) == (-1, 5)
    assert model.context_outputs(weights, [3, 0, 0, 0], 10, 5) == (10, 5)
    assert model.context_outputs(weights, [0, 0, 0, 0], 127, 63)[0] == 126
    big = model.ChannelWeights(w1=[[127] * 4] * 4, wm=[127] * 4, ws=[127] * 4, wmh=127, wsh=127,
                               b1=[32767] * 4, bm=32767, bs=32767)
    assert model.context_features(big, [127] * 4) == [255] * 4
    assert model.context_outputs(big, [127] * 4, 127, 63) == (127, 63)
    assert model.context_outputs(big, [-128] * 4, -128, 0)[1] == 63
    negative = model.ChannelWeights(w1=[[0] * 4] * 4, wm=[0] * 4, ws=[0] * 4, wmh=127, wsh=-128,
                                    b1=[0] * 4, bm=0, bs=0)
    assert model.context_outputs(negative, [0] * 4, -128, 63) == (-128, 0)


def test_weight_packing():
    rng = random.Random(13)
    channels = [gen_cases.make_channel_weights(rng, "full") for _ in range(model.CHANNELS)]
    channels[3].b1 = [-32768, 32767, -1, 0]
    channels[5].wmh, channels[5].wsh = -128, 127
    gains = [0, 1, 64, 255, 128, 200, 32, 64]
    words = model.pack_weights(channels, gains)
    assert len(words) == model.WEIGHT_WORDS
    assert model.unpack_context(words) == channels
    assert model.unpack_gains(words) == gains
    assert words[model.CONTEXT_WORDS] == 0xFF400100 and words[model.CONTEXT_WORDS + 1] == 0x4020C880


def test_param_word():
    for mean in (-128, -1, 0, 127):
        for klass in (0, 63):
            assert model.split_param(model.param_word(mean, klass)) == (mean, klass)
    assert model.param_word(-1, 63) == 0x3FFF


# Tiles and anchors

def test_bank_mapping():
    seen = set()
    for y in range(model.MAX_ROWS):
        for x in range(model.MAX_COLUMNS):
            if (y + x) % 2 == 0:
                seen.add(model.bank_address(y, x))
            else:
                banks = {model.bank_address(y + dy, x + dx)[0] for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1))}
                assert len(banks) == model.BANKS
    assert len(seen) == model.BANKS * model.BANK_WORDS


def test_segment_rules():
    tile = model.Tile
    good = [tile(8, 64, True, False), tile(8, 64, False, False), tile(8, 40, False, True)] + [None] * 5
    model.check_segment(good, 0x07)
    refused = [
        (good, 0x05),
        (good, 0x03),
        ([tile(8, 48, True, False), tile(8, 64, False, True)] + [None] * 6, 0x03),
        ([tile(8, 64, True, False), tile(7, 64, False, True)] + [None] * 6, 0x03),
        ([tile(8, 64, True, True), tile(8, 64, False, True)] + [None] * 6, 0x03),
        ([tile(8, 64, True, True), None] + [None] * 6, 0x03),
        ([tile(8, 1, True, True)] + [None] * 7, 0x01),
    ]
    for tiles, mask in refused:
        try:
            model.check_segment(tiles, mask)
        except ValueError:
            continue
        raise AssertionError(f"segment {mask:#x} of {tiles} was accepted")


def test_descriptor_word():
    word = model.Tile(32, 64, True, False, True).word()
    assert word == 0x00054020
    assert model.Tile.from_word(word) == model.Tile(32, 64, True, False, True)


# Cases

def test_cases_round_trip():
    for name in gen_cases.CASES:
        case = built(name)
        decoded = model.decode_case(case.words)
        assert not decoded.errors
        assert decoded.latents == case.forward.latents
        assert decoded.residuals == case.forward.residuals
        print(f"  {name}: {sum(len(l) for l in decoded.latents)} latents decode equal")


def test_case_contents():
    escapes = built("escapes").forward
    assert escapes.statistics["escapes"] >= 0.3 * escapes.statistics["symbols"]
    assert escapes.statistics["saturated latents"] > 0
    assert {0, 63} <= escapes.classes_used
    for pass_index in (model.ANCHOR_PASS, model.NONANCHOR_PASS):
        symbols = escapes.symbols[0][pass_index]
        escaped = [not -7 <= r <= 7 for _, r in symbols]
        assert any(escaped[n] and escaped[n + 4] for n in range(0, len(symbols), 8))
    tails = {r for lane in escapes.residuals for r in lane}
    assert {-128, 127, -8, 8} <= tails
    workload = built("workload")
    assert len(workload.forward.classes_used) == model.CLASSES
    assert 0.005 < workload.forward.statistics["escapes"] / workload.forward.statistics["symbols"] < 0.02
    assert built("iso").words.flags == 1
    for name in ("small", "small8"):
        assert bin(built(name).words.class_mask).count("1") <= 4


def test_reuse_keeps_context_weights():
    case = built("edges")
    step = 2
    assert model.Tile.from_word(case.words.steps[step][0]).reuse_weights
    weights = [[list(words) for words in partitions] for partitions in case.words.weights]
    weights[step][0][:model.CONTEXT_WORDS] = [0] * model.CONTEXT_WORDS
    words = case.words
    stripped = model.CaseWords(flags=words.flags, steps=words.steps, weights=weights, cdf_rows=words.cdf_rows,
                               prm=words.prm, bitstreams=words.bitstreams, class_mask=words.class_mask)
    decoded = model.decode_case(stripped)
    assert not decoded.errors and decoded.latents == case.forward.latents


def test_case_files_decode():
    for name in gen_cases.CASES:
        folder = os.path.join(gen_cases.CASES_FOLDER, name)
        assert os.path.isdir(folder), f"{folder} is missing; run model/gen_cases.py"
        words, latents = model.read_case(folder)
        decoded = model.decode_case(words)
        assert not decoded.errors, f"{name}: stream errors {decoded.errors[:2]}"
        assert decoded.latents == latents, f"{name}: decoded latents differ from the lat files"
        print(f"  {name}: files decode to lat_<l>.hex")


def test_case_files_current():
    with tempfile.TemporaryDirectory() as scratch:
        for name in gen_cases.CASES:
            case = built(name)
            model.write_case(os.path.join(scratch, name), case.words, case.forward.latents)
            fresh = os.path.join(scratch, name)
            committed = os.path.join(gen_cases.CASES_FOLDER, name)
            files = sorted(os.listdir(fresh))
            assert sorted(os.listdir(committed)) == files, f"{name}: file lists differ"
            _, mismatch, errors = filecmp.cmpfiles(fresh, committed, files, shallow=False)
            assert not mismatch and not errors, f"{name}: stale files {mismatch + errors}"


def test_corrupted_word_sets_stream_error():
    case = built("small8")
    clean = model.decode_case(case.words)
    assert not clean.errors

    # Flip one unit of lane 2 in its anchor pass
    words = case.words
    corrupted = model.CaseWords(flags=words.flags, steps=words.steps, weights=words.weights,
                                cdf_rows=words.cdf_rows, prm=words.prm,
                                bitstreams=[list(b) for b in words.bitstreams], class_mask=words.class_mask)
    corrupted.bitstreams[2][6] ^= 0x00010000
    decoded = model.decode_case(corrupted)
    flagged = {(e.step, e.lane, e.pass_index) for e in decoded.errors}
    assert (0, 2, model.ANCHOR_PASS) in flagged, f"no stream error flagged: {flagged}"
    assert all(e.lane == 2 for e in decoded.errors)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        print(f"{name} ...", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"pass {name}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
