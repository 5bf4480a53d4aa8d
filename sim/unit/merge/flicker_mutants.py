#!/usr/bin/env python3
# Broken copies of the flicker tile map

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SOURCE = ROOT / "rtl/merge/flicker_tiles.v"

# Each fault replaces one piece of text that must stand exactly once in the source
MUTANTS = {
    "recurrence": ("clear_seen = clear_seen | ~kept_history[bit_index];",
                   "clear_seen = clear_seen | kept_history[bit_index];"),
    "saturation": ("running <= sum[9] ? 9'd511 : sum[8:0];",
                   "running <= sum[8:0];"),
    "clear": ("if (write_walk || write_clear)\n",
              "if (write_walk)\n"),
    "dead_band": ("wire [8:0] threshold = kept_history[0] ? {1'b0, keep_count} : count;",
                  "wire [8:0] threshold = count;"),
    "gray": ("dark_t1      <= site_at_margin & site_dark_sign & ~site_gray;",
             "dark_t1      <= site_at_margin & site_dark_sign;"),
    "collision": ("wire read_enable = (tracked_t1 & first_t1) | walk_read;",
                  "wire read_enable = (tracked_t1 & first_t1) | walk_read | write_span;"),
}


def main():
    parser = argparse.ArgumentParser(description="Write one broken copy of rtl/merge/flicker_tiles.v")
    parser.add_argument("name", choices=list(MUTANTS))
    parser.add_argument("path", type=pathlib.Path)
    args = parser.parse_args()
    text = SOURCE.read_text()
    old, new = MUTANTS[args.name]
    found = text.count(old)
    if found != 1:
        print(f"flicker-mutants: FAIL, {args.name}: the text to break stands {found} times in {SOURCE}")
        sys.exit(1)
    args.path.parent.mkdir(parents=True, exist_ok=True)
    args.path.write_text(text.replace(old, new))
    print(f"flicker-mutants: {args.name} written to {args.path}")


if __name__ == "__main__":
    main()
