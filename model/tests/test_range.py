import numpy as np
import pytest

import gen_cases
from nopal_model import block, eq

# the decoder converts each word to sign and magnitude, so the range is symmetric
FLOOR = -32767


@pytest.fixture(scope="module")
def last_frame():
    link = block.Link(**gen_cases.CASES["sbs"]).build()
    samples, late = gen_cases.overload_frame(link.settings())
    results = block.run_exact(block.well_formed(samples, late.frame_blocks), late, region_on=False)
    return [result.llr for result in results if not result.pilot]


def test_decisions_stay_within_the_symmetric_range():
    store_re = np.zeros(128, dtype=np.int64)
    store_im = np.zeros(128, dtype=np.int64)
    store_re[0:2] = -20000
    store_re[2:4] = -16384
    store_re[4:6] = (-16384, -16383)
    store_re[6:8] = 20000
    store_im[9:11] = -16384
    llr = eq.decisions(store_re, store_im)
    assert list(llr[[0, 2, 4, 6, 9]]) == [-32767, -32767, -32767, 32767, -32767]
    assert llr.min() == FLOOR


def test_overload_frame_leaves_at_minus_32767(last_frame):
    floor = [(index, m) for index, llr in enumerate(last_frame) for m in np.flatnonzero(llr == FLOOR)]
    targets = [(index, m) for index, bits in enumerate(gen_cases.OVERLOAD_BITS) for m in bits]
    assert floor == targets
    assert min(int(llr.min()) for llr in last_frame) == FLOOR

    words = [gen_cases.output_word(int(value), 1, 0) & 0xFFFF for llr in last_frame for value in llr]
    assert words.count(0x8001) == len(targets)
    assert 0x8000 not in words
