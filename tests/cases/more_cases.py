import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.generator import SYMBOL_PAIRS, Generator, Host  # noqa: E402
from model.make_cases import CORE_RELEASE, CORE_RESET, STATUS, Case, two_branches, write, write_case  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent
FILES = ("in.hex", "events.hex", "out.hex", "sym.hex", "params.hex")

# the core datapath reset falls 84 pairs after the first boundary, inside A's post-processing
PIPE_RESET_PAIR = SYMBOL_PAIRS - 1 + 84
PIPE_RELEASE_PAIR = PIPE_RESET_PAIR + 40


def cases():
    moderate = Host(peak_deviation=50e3)
    result = [
        # tuner_b's word select 7 bit clocks ahead of tuner_a's, so that every pair waits for branch A
        Case("pairing_lead", 1, Generator(seed=113, host=moderate, channels=two_branches()), [],
             word_select_offset=-7),
        Case("reset_pipe", 3, Generator(seed=114, host=moderate, channels=two_branches()),
             [(PIPE_RESET_PAIR, CORE_RESET, 0, 0), (PIPE_RELEASE_PAIR, CORE_RELEASE, 0, 0)]),
    ]
    for case in result:
        case.events.insert(0, write(5, STATUS, 0x0001))
        case.events.sort(key=lambda event: event[0])
    return result


def generate(root, names=None):
    for case in cases():
        if names and case.name not in names:
            continue
        write_case(case, root / case.name)
        print(case.name)


def main():
    parser = argparse.ArgumentParser(description="Write the cases that answer surviving mutants.")
    parser.add_argument("--check", action="store_true", help="compare the files with a fresh generation")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    if not args.check:
        generate(CASES_DIR, args.names)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), args.names)
        differences = ["%s/%s" % (case.name, name) for case in cases() for name in FILES
                       if not filecmp.cmp(CASES_DIR / case.name / name, Path(scratch) / case.name / name,
                                          shallow=False)]
    for name in differences:
        print("differs: %s" % name)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
