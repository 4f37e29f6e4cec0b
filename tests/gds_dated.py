#!/usr/bin/env python3
"""Copies a GDS with the date of the run in its headers, as a stream written
without the fixed date would carry it."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from stream import fix_dates  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    now = time.gmtime()
    with open(args.source, "rb") as handle:
        data = fix_dates(handle.read(), (now.tm_year, now.tm_mon, now.tm_mday, now.tm_hour, now.tm_min, now.tm_sec))
    with open(args.output, "wb") as handle:
        handle.write(data)
    print(f"wrote {args.output} dated {time.strftime('%Y-%m-%d %H:%M:%S', now)}")


if __name__ == "__main__":
    sys.exit(main())
