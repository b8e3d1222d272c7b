#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

DROP = re.compile(r"^\s*([-+\d.eE]+)\s*%")


def level_limit(path):
    limits = tomllib.load(open(path, "rb")).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ValueError(f"{path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def read_drops(path, layout, blocks):
    """{rail: percent} from the ir check of one sign-off report, or an error in words."""
    report = json.load(open(path))
    # The drop holds only if each hardened block draws the power of its own full-load run.
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for block in blocks:
        if not any(note.startswith(f"each {block} counts with") for note in notes):
            return None, f"{path}: the power of {block} is not that of its own run, so the drop is an estimate"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path} holds no ir check (not run: {'ir' in report.get('not_run', [])})"
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][5:]
        found = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            return None, f"{path}: drop on {rail} was not measured ({item.get('text', '')})"
        drops[rail] = float(found.group(1))
    if not drops:
        return None, f"{path}: the ir check has no drop figure ({check.get('status')})"
    if layout:
        recorded = report.get("inputs", {}).get(layout)
        if recorded is None:
            return None, f"{path} was not made from {layout}"
        if os.path.exists(layout) and hashlib.sha256(open(layout, "rb").read()).hexdigest() != recorded:
            return None, f"{path} is older than {layout}, which has changed since"
    return drops, None


def main():
    parser = argparse.ArgumentParser(description="Hold each level's static IR drop to its share and their sum to the rail's limit.")
    parser.add_argument("--slice", required=True, help="report.json of a sign-off run of the slice with its ir check")
    parser.add_argument("--top", required=True, help="report.json of a sign-off run of the top with its ir check")
    parser.add_argument("--slice-limits", default="signoff/pou_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/pou_top.limits.toml")
    parser.add_argument("--slice-layout", default="", help="DEF that the slice's run must have judged")
    parser.add_argument("--top-layout", default="", help="DEF that the top's run must have judged")
    parser.add_argument("--top-blocks", nargs="*", default=["pou_slice"], help="hardened blocks that must load the top with their own power")
    parser.add_argument("--rail-limit", type=float, default=3.0, help="largest summed drop of one rail, percent")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = 0
    lines = []

    def verdict(ok, item, text):
        nonlocal failures
        failures += not ok
        lines.append(f"{'pass' if ok else 'FAIL':5} {item}: {text}")

    drops = {}
    for level, path, limits, layout, blocks in (("pou_slice", args.slice, args.slice_limits, args.slice_layout, []),
                                                ("pou_top", args.top, args.top_limits, args.top_layout, args.top_blocks)):
        try:
            limit = level_limit(limits)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            verdict(False, level, f"no limit: {error}")
            continue
        if not os.path.exists(path):
            verdict(False, level, f"no IR figure yet: {path} is missing")
            continue
        try:
            found, error = read_drops(path, layout, blocks)
        except (OSError, ValueError, KeyError) as error_text:
            found, error = None, f"{path} is unreadable: {error_text}"
        if error:
            verdict(False, level, error)
            continue
        drops[level] = found
        for rail, value in sorted(found.items()):
            verdict(value <= limit, f"{level} {rail}", f"{value:.3f}% (at most {limit:g}%)")

    if len(drops) == 2:
        rails = sorted(set(drops["pou_slice"]) | set(drops["pou_top"]))
        for rail in rails:
            if rail not in drops["pou_slice"] or rail not in drops["pou_top"]:
                verdict(False, f"sum {rail}", "the rail is measured at one level only")
                continue
            total = drops["pou_slice"][rail] + drops["pou_top"][rail]
            verdict(total <= args.rail_limit, f"sum {rail}",
                    f"{drops['pou_slice'][rail]:.3f}% + {drops['pou_top'][rail]:.3f}% = {total:.3f}% (at most {args.rail_limit:g}%)")

    lines.append(f"check_ir_split: {failures} failed")
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
