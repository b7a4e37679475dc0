# Test runner without pytest

import sys
import time
import traceback


def run_all(namespace):
    """Run every test_ function in namespace, report each, return the exit code."""
    tests = [(name, function) for name, function in namespace.items()
             if name.startswith("test_") and callable(function)]
    if not tests:
        print("FAIL no tests found")
        return 1
    failures = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc(file=sys.stdout)
        else:
            print(f"PASS {name} ({time.time() - start:.1f} s)")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0
