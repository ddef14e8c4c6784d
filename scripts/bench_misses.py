# Listed bench misses

import fnmatch
import os

# Rows of signoff/pending that the project's own bench steps read: own:bench:PERIOD:RUN, where RUN is a run's name as
# scripts/run_bench.py gives it and may hold *. A listed run is still run and must fail; one that passes fails the step.
PREFIX = "own:bench:"


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",").replace("/", "_")


def listed_misses(path, period):
    """Return the run patterns listed as misses at this clk_core period, with their reasons."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no pending list {path}")
    found = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith(PREFIX):
            continue
        fields = line.split(None, 1)
        parts = fields[0][len(PREFIX):].split(":", 1)
        if len(parts) != 2 or len(fields) < 2:
            raise ValueError(f"unread row at line {number} of {path}: {line.strip()}")
        try:
            listed_period = float(parts[0])
        except ValueError:
            raise ValueError(f"unread period at line {number} of {path}: {parts[0]}") from None
        if abs(listed_period - period) < 1e-6:
            found[parts[1]] = fields[1].strip()
    return found


def listed(name, misses):
    return [pattern for pattern in misses if fnmatch.fnmatchcase(name, pattern)]
