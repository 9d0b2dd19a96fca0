import pathlib

from model import gen_cases


def test_committed_cases_are_current(tmp_path):
    for name in gen_cases.CASE_BUILDERS:
        adc, writes, result = gen_cases.build(name)
        assert gen_cases.expected(name, result), name
        gen_cases.write_case(tmp_path, name, adc, writes, result)
        for kind in ("regs", "adc", "out", "commits"):
            fresh = (tmp_path / f"{name}.{kind}.hex").read_text()
            committed = (gen_cases.CASES / f"{name}.{kind}.hex").read_text()
            assert fresh == committed, f"{name}.{kind}.hex is out of date"


def test_case_folder_is_small():
    total = sum(path.stat().st_size for path in pathlib.Path(gen_cases.CASES).iterdir())
    assert total < 5_000_000
