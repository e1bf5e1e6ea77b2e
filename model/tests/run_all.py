#!/usr/bin/env python3
"""Run every test_* function of the model tests without pytest."""

import importlib
import os
import sys
import time
import traceback

TEST_DIR = os.path.dirname(os.path.abspath(__file__))


def main():
    sys.path.insert(0, TEST_DIR)
    selected = sys.argv[1:]
    passed = 0
    failed = 0
    for name in sorted(os.listdir(TEST_DIR)):
        if not (name.startswith("test_") and name.endswith(".py")):
            continue
        module = importlib.import_module(name[:-3])
        for attribute in sorted(vars(module)):
            test = getattr(module, attribute)
            if not attribute.startswith("test_") or not callable(test):
                continue
            label = f"{name[:-3]}::{attribute}"
            if selected and not any(part in label for part in selected):
                continue
            start = time.monotonic()
            try:
                test()
            except Exception:
                failed += 1
                print(f"FAIL {label}")
                traceback.print_exc()
            else:
                passed += 1
                print(f"ok   {label} ({time.monotonic() - start:.2f} s)")
    if passed + failed == 0:
        print("no test ran")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
