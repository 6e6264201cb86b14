"""Pass and fail lines of the project's own checks, with a count of the misses."""


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.misses += 1
