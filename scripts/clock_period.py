"""Print a clock's period in ps, from the design description that a sign-off configuration names.

Usage: clock_period.py CONFIGURATION.toml PORT

The configuration's `design` key names the design description, whose `clocks` list gives each
clock port's `period_ns`. Any missing file, key or clock is an error with exit status 1, never a
default period.
"""

import json
import sys
import tomllib
from pathlib import Path


def period_ps(configuration: Path, port: str) -> float:
    with configuration.open("rb") as handle:
        design = tomllib.load(handle).get("design")
    if not design:
        raise ValueError(f"{configuration} names no design description")
    with Path(design).open() as handle:
        clocks = json.load(handle).get("clocks", [])
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == port]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise ValueError(f"{design} gives no single positive period_ns for clock port {port}")
    return 1000.0 * periods[0]


def main() -> int:
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 1
    try:
        print(f"{period_ps(Path(sys.argv[1]), sys.argv[2]):.1f}")
    except (OSError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"clock_period: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
