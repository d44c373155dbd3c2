import numpy as np
import pytest

from nopal_model import block, modem

# exact chain against the float chain, pass-2 decisions of the same stream
DISAGREEMENT_LIMIT = 0.01
ERROR_RATIO_LIMIT = 1.25
ERROR_SLACK = 4


@pytest.fixture(scope="module")
def multipath():
    link = block.Link(frames=4, frame_blocks=8, channel="ground_bounce", es_n0_db=14.0, seed=4).build()
    settings = link.settings()
    return link, settings, block.run_float(link.samples, settings)


def passes_help(results, bits):
    first = block.bit_errors(results, bits, pass1=True)
    second = block.bit_errors(results, bits)
    return first, second, second < first


def test_two_passes_beat_one(multipath):
    link, settings, results = multipath
    first, second, better = passes_help(results, link.bits)
    total = modem.BLOCK_BITS * len(link.bits)
    print(f"ground bounce at 14 dB, {total} bits: pass 1 {first} errors, pass 2 {second} errors")
    assert better

    # on a clean flat channel there is nothing to cancel, so the check must fail
    clean = block.Link(frames=1, frame_blocks=4, channel="flat", es_n0_db=30.0, seed=4).build()
    clean_results = block.run_float(clean.samples, clean.settings())
    assert not passes_help(clean_results, clean.bits)[2]


def test_output_words():
    link = block.Link(frames=2, frame_blocks=2, es_n0_db=20.0, seed=9, extra_blocks=2).build()
    flags = [True, True, False, True, False, True, True, False]
    results = block.run_float(link.samples, link.settings(), region_on=flags)
    words = block.output_words(results)
    assert len(words) == 5 * modem.BLOCK_BITS
    lasts = [i for i, word in enumerate(words) if word[2]]
    assert lasts == [modem.BLOCK_BITS * (n + 1) - 1 for n in range(5)]
    users = [words[modem.BLOCK_BITS * n][1] for n in range(5)]
    assert users == [0, 1, 1, 0, 1]


def agreement(exact, reference):
    exact_words = block.output_words(exact)
    reference_words = block.output_words(reference)
    signs = np.array([word[0] < 0 for word in exact_words])
    expected = np.array([word[0] < 0 for word in reference_words])
    return np.mean(signs != expected)


def exact_matches_float(exact, reference, bits):
    exact_errors = block.bit_errors(exact, bits)
    float_errors = block.bit_errors(reference, bits)
    disagreement = agreement(exact, reference)
    print(f"exact {exact_errors} errors, float {float_errors}, decisions differ on {disagreement:.4f} of the bits")
    return disagreement <= DISAGREEMENT_LIMIT and exact_errors <= ERROR_RATIO_LIMIT * float_errors + ERROR_SLACK


def test_exact_pass1_against_float(multipath):
    link, settings, reference = multipath
    exact = block.run_exact(link.samples, settings)
    first_exact = [block.BlockResult(r.pilot, r.region_on, llr=r.llr_pass1) for r in exact]
    first_float = [block.BlockResult(r.pilot, r.region_on, llr=r.llr_pass1) for r in reference]
    assert exact_matches_float(first_exact, first_float, link.bits)


def test_exact_against_float(multipath):
    link, settings, reference = multipath
    exact = block.run_exact(link.samples, settings)
    assert exact_matches_float(exact, reference, link.bits)


def test_exact_against_float_rejects_other_stream(multipath):
    link, settings, reference = multipath
    other = block.Link(frames=4, frame_blocks=8, channel="ground_bounce", es_n0_db=14.0, seed=5).build()
    exact = block.run_exact(other.samples, settings)
    assert not exact_matches_float(exact, reference, link.bits)


def test_symbol_by_symbol_against_float():
    link = block.Link(frames=1, frame_blocks=8, channel="three_ray", es_n0_db=16.0, seed=12).build()
    settings = link.settings()
    reference = block.run_float(link.samples, settings, region_on=False)
    exact = block.run_exact(link.samples, settings, region_on=False)
    assert exact_matches_float(exact, reference, link.bits)


def test_mu_against_float(multipath):
    link, settings, _ = multipath
    receiver = block.FloatReceiver(settings)
    receiver.pilot(block.split_blocks(link.samples)[0])
    exact = block.run_exact(link.samples[: block.STRIDE], settings)
    mu = exact[0].extra["mu"][0] / 16384.0
    print(f"mu0 float {receiver.mu[0]:.4f}, exact {mu:.4f}")
    assert abs(mu - receiver.mu[0]) < 0.01


def test_parse_stream_drops_damaged_blocks():
    link = block.Link(frames=2, frame_blocks=2, es_n0_db=20.0, seed=3).build()
    words = list(block.stream_words(link.samples, link.frame_blocks))
    assert [pilot for pilot, _ in block.parse_stream(words)] == [True, False, False] * 2

    stride = block.STRIDE
    early = words[:stride] + words[stride : stride + 100] + [words[stride + 287]] + words[2 * stride :]
    early[stride + 100] |= 1 << 24
    kept = block.parse_stream(early)
    assert [pilot for pilot, _ in kept] == [True, False, True, False, False]
    assert np.array_equal(kept[1][1], block.split_blocks(link.samples)[2])

    # a tuser in mid-block cuts the block and starts a pilot
    cut = words[: stride + 50] + words[3 * stride :]
    assert [pilot for pilot, _ in block.parse_stream(cut)] == [True, True, False, False]


def read_case(directory):
    return {path.name: path.read_text() for path in sorted(directory.glob("*")) if path.is_file()}


def test_cases_are_current(tmp_path):
    import gen_cases

    root = gen_cases.ROOT / "tests" / "cases"
    for name in gen_cases.CASES:
        gen_cases.generate(name, gen_cases.CASES[name], 1, tmp_path / name)
        assert read_case(root / name) == read_case(tmp_path / name), f"tests/cases/{name} is stale: run {gen_cases.COMMAND}"

    # one changed output word must be caught
    expected = tmp_path / "init" / "expected.hex"
    lines = expected.read_text().splitlines()
    lines[5] = f"{int(lines[5], 16) ^ 1:05x}"
    expected.write_text("\n".join(lines) + "\n")
    assert read_case(root / "init") != read_case(tmp_path / "init")
