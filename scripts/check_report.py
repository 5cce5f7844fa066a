# ============================================================================
# check_report.py : item lines, pending rows and verdict of a check
# ============================================================================

import os


class Unreadable(Exception):
    pass


class CheckReport:
    """One line per item, the rows that signoff/pending needs while a target
    is missed, and CHECK PASS or CHECK FAIL as the last line."""

    def __init__(self, pending_file=None):
        self.items = []
        self.rows = []
        self.pending_file = pending_file

    def item(self, passed, text):
        self.items.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    def note(self, text):
        print(f"NOTE {text}")

    def miss(self, key, reason):
        if ":" in key:
            raise ValueError(f"pending key {key} holds a colon")
        self.rows.append(f"{key}  {reason}")

    def finish(self):
        passed = bool(self.items) and all(self.items) and not self.rows
        for row in self.rows:
            print(f"PENDING {row}")
        if self.pending_file:
            os.makedirs(os.path.dirname(self.pending_file) or ".", exist_ok=True)
            with open(self.pending_file, "w") as handle:
                handle.writelines(row + "\n" for row in self.rows)
        print("CHECK PASS" if passed else "CHECK FAIL")
        return 0 if passed else 1

    def fail_unreadable(self, key, error):
        self.item(False, f"can't run: {error}")
        self.miss(key, f"the check can't run: {error}")
        self.finish()
        return 2


def run(check, key, pending_file):
    """Run a check on a fresh report; anything that it can't read fails it."""
    report = CheckReport(pending_file)
    try:
        check(report)
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        return report.fail_unreadable(key, error)
    return report.finish()

