from pathlib import Path

import pytest

import gen_cases
from rse_model import Beat, Config, run_node

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
NAMES = [segment.name for case in gen_cases.CASES for segment in case()]
WIDTHS = {"cfg.hex": 8, "dma_in.hex": 68, "rx.hex": 68, "tx.hex": 18, "tx_steps.hex": 8,
          "out.hex": 16, "out_flags.hex": 8}


def read_hex(path, width):
    lines = path.read_text().splitlines()
    assert all(len(line) == width for line in lines), path
    words = [int(line, 16) for line in lines]
    assert words[0] == len(words) - 1, path
    return words[1:]


def unpack_beat(word, with_step):
    flags = (word >> 256) & 0xFF
    top = word >> 264
    assert flags >> 6 == 0
    assert top >> (4 if with_step else 0) == 0
    slots = tuple(((word >> (64 * p + 32)) & 0xFFFFFFFF, (word >> (64 * p)) & 0xFFFFFFFF)
                  for p in range(4))
    return Beat(flags & 0xF, bool(flags >> 4 & 1), slots, top & 0xF if with_step else 0,
                bool(flags >> 5 & 1))


def test_generated_cases_are_current():
    assert gen_cases.main(["--check"]) == 0


@pytest.mark.parametrize("name", NAMES)
@pytest.mark.parametrize("lanes", [4, 5])
def test_case_files_replay(name, lanes):
    folder = CASES / name
    files = {file: read_hex(folder / file, width) for file, width in WIDTHS.items()}
    rank, steps, base, span, enable = files["cfg.hex"]
    assert enable == 1
    dma = [unpack_beat(word, False) for word in files["dma_in.hex"]]
    assert all(beat.error is False for beat in dma)
    rx = [unpack_beat(word, True) for word in files["rx.hex"]]

    engine = run_node(Config(rank, steps, base, span, lanes), dma, rx)
    assert [(w >> 32, w & 0xFFFFFFFF) for w in files["out.hex"]] == engine.output()
    assert files["out_flags.hex"] == [int(engine.out_error), engine.merged_count()]
    assert files["tx_steps.hex"] == [len(engine.tx_pairs(s)) for s in range(steps)]
    tx = [(w >> 64, ((w >> 32) & 0xFFFFFFFF, w & 0xFFFFFFFF)) for w in files["tx.hex"]]
    assert tx == [(s, pair) for s in range(steps) for pair in engine.tx_pairs(s)]
    assert "gen_cases.py" in (folder / "README.rst").read_text()


def test_show_case_prints_every_step(capsys):
    import show_case
    assert show_case.main([str(CASES / "s16_span_min"), "--lanes", "5"]) == 0
    text = capsys.readouterr().out
    assert text.count("\nstep ") == 16 and "errors: none" in text
