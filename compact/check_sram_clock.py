#!/usr/bin/env python3
"""Each SRAM clock pin of the derivative driven through its own bank's gate.

The grade's check (fast/check_sram_clock.py), loaded as a module and run
with the derivative's macro: the master that it looks for and the macro LEF
that gives the pin directions are replaced, everything else is the grade's.
"""

import importlib.util
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO = "fakeram7_128x64"


def load_grade_check():
    path = os.path.join(REPO, "fast", "check_sram_clock.py")
    spec = importlib.util.spec_from_file_location("grade_sram_clock", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    check = load_grade_check()
    macro_lefs = [path for path in check.LEFS if os.path.basename(path) == check.SRAM_MASTER + ".lef"]
    if len(macro_lefs) != 1:
        print("check_sram_clock: FAIL: the grade's check names %d LEFs of %s, 1 expected" % (len(macro_lefs), check.SRAM_MASTER))
        return 1
    check.LEFS = [path for path in check.LEFS if path not in macro_lefs] + ["lef/%s.lef" % MACRO]
    check.SRAM_MASTER = MACRO
    return check.main()


if __name__ == "__main__":
    sys.exit(main())
