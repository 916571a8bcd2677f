"""Verdict lines of the project's own checks."""
import sys


def verdict(title, failures, shown=None):
    """Prints the failures and the check's verdict line, and returns the exit status."""
    listed = failures if shown is None else failures[:shown]
    for failure in listed:
        print(f"FAIL: {failure}")
    if len(failures) > len(listed):
        print(f"FAIL: and {len(failures) - len(listed)} more")
    if failures:
        print(f"FAIL {title}: {len(failures)} item{'s' * (len(failures) != 1)} failed")
        return 1
    print(f"PASS {title}")
    return 0


def run(main, title):
    """Runs a check, so that an exception fails it instead of passing unseen."""
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        print(f"FAIL {title}: the check stopped")
        sys.exit(1)
