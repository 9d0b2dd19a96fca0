import pathlib

from model import gen_cases


def test_committed_cases_are_current(tmp_path):
    for name in gen_cases.CASE_BUILDERS:
        adc, writes, result = gen_cases.build(name)
        assert gen_cases.expected(name, result), name
        gen_cases.write_case(tmp_path, name, adc, writes, result)
        for kind in ("regs", "adc", "out", "commits", "ends"):
            fresh = (tmp_path / f"{name}.{kind}.hex").read_text()
            committed = (gen_cases.CASES / f"{name}.{kind}.hex").read_text()
            assert fresh == committed, f"{name}.{kind}.hex is out of date"


def test_case_folder_is_small():
    total = sum(path.stat().st_size for path in pathlib.Path(gen_cases.CASES).iterdir())
    assert total < 5_000_000


def test_frames_end_with_the_converter_stopped():
    adc, _, result = gen_cases.build("frame_ends")
    assert result.commits == [1, 2] and all(frame.passed for frame in result.frames)
    assert [frame.last - frame.hit + 1 for frame in result.frames] == [224, 384]
    assert gen_cases.last_words(result) == [(0, 223), (1, 607)]
    for (_, index), frame in zip(gen_cases.last_words(result), result.frames):
        s = frame.last
        word = result.words[index]
        assert word & 0xFFF == int(frame.epoch.yi[s]) & 0xFFF
        assert word >> 26 == (s - frame.hit) % 64

        # no ADC sample for DRAIN_SLOTS slots after the one that completes the last sample, then more samples
        slot = int(frame.epoch.write_slot[s])
        assert all(sample is gen_cases.GAP for sample in adc[slot + 1:slot + 1 + gen_cases.DRAIN_SLOTS])
        assert adc[slot + 1 + gen_cases.DRAIN_SLOTS] is not gen_cases.GAP
