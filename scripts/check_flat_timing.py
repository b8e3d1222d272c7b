#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

JUDGED = [("SS", "setup"), ("FF", "hold"), ("TT", "setup"), ("TT", "hold")]
GROUPS_SHOWN = 8
SLACK = re.compile(r"^slack (\w+)_(\w+)_(setup|hold) wns (\S+) tns (\S+)$")


def endpoint_groups(violators):
    """{register bank: (endpoints, worst slack)}, over all slices, with bit indexes and the synthesized suffix taken off."""
    groups = {}
    for endpoint, slack in violators:
        register = endpoint.rsplit("/", 1)[0].split("$")[0]
        bank = re.sub(r"^u_slice\d+/", "u_slice*/", re.sub(r"\[\d+\]", "[*]", register))
        count, worst = groups.get(bank, (0, 0.0))
        groups[bank] = (count + 1, min(worst, slack))
    return groups


def read_pending(path):
    rows = []
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def pending_reason(rows, key):
    name, check, item = key.split(":", 2)
    for row, reason in rows:
        parts = row.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return reason or "listed"
    return None


def read_mode(path):
    summary = {"slack": {}, "missing": [], "annotation": {}, "mode": None, "instances": [], "violators": {}, "unannotated": []}
    for line in open(path):
        line = line.rstrip("\n")
        words = line.split()
        if not words:
            continue
        if words[0] == "mode":
            summary["mode"] = words[1]
        elif words[0] == "instances":
            summary["instances"] = words[1:]
        elif words[0] == "missing":
            summary["missing"].append(" ".join(words[1:]))
        elif words[0] == "annotation" and len(words) == 3:
            summary["annotation"][words[1]] = int(words[2])
        elif words[0] == "unannotated" and len(words) == 2:
            summary["unannotated"].append(words[1])
        elif words[0] == "violator" and len(words) == 4:
            summary["violators"].setdefault(words[1], []).append((words[2], float(words[3])))
        elif words[0] == "slack":
            found = SLACK.match(line)
            if not found:
                raise ValueError(f"unreadable line: {line}")
            mode, corner, check, wns, tns = found.groups()
            summary["slack"][(corner, check)] = (float(wns), float(tns))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing of the design across its hierarchy.")
    parser.add_argument("reports", nargs="+", help="one summary a mode, written by flat_timing.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--design", default="flat")
    parser.add_argument("--instances", type=int, default=8, help="slice instances expected in the top")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = 0
    lines = []
    paths = []

    def verdict(ok, item, text, key=None):
        nonlocal failures
        status = "pass" if ok else "FAIL"
        if not ok and key:
            reason = pending_reason(pending, key)
            if reason:
                status = "open"
                text += f" (pending: {reason})"
        if status == "FAIL":
            failures += 1
        lines.append(f"{status:5} {item}: {text}")

    by_mode = {}
    for path in args.reports:
        if not os.path.exists(path):
            verdict(False, "report", f"{path} is missing")
            continue
        try:
            summary = read_mode(path)
        except (ValueError, OSError) as error:
            verdict(False, "report", f"{path}: {error}")
            continue
        if summary["mode"]:
            by_mode[summary["mode"]] = summary
            paths.append(path + ".paths")

    for mode in args.modes:
        summary = by_mode.get(mode)
        if summary is None:
            verdict(False, f"{mode}", "no summary for this mode")
            continue
        verdict(len(summary["instances"]) == args.instances, f"{mode} instances",
                f"{len(summary['instances'])} slice instances with their parasitics, {args.instances} expected")
        for missing in summary["missing"]:
            verdict(False, f"{mode} inputs", f"{missing} is missing, so those nets are timed without parasitics")
        if summary["annotation"]:
            counts = summary["annotation"]
            lines.append(f"info  {mode} parasitics: drivers without parasitics {counts.get('unannotated_top', '?')} in the top "
                         f"and {counts.get('unannotated_slices', '?')} in the slices, {counts.get('partial', '?')} joined in part"
                         + (f"; in the top {', '.join(summary['unannotated'])}" if summary["unannotated"] else ""))
        for corner, check in JUDGED:
            item = f"{mode}_{corner}_{check}"
            if (corner, check) not in summary["slack"]:
                verdict(False, item, "no figure in the summary")
                continue
            wns, tns = summary["slack"][(corner, check)]
            violators = summary["violators"].get(item, [])
            verdict(wns >= 0, item, f"wns {wns:.2f} ps, tns {tns:.2f} ps" + (f", {len(violators)} endpoints" if violators else ""),
                    f"{args.design}:flat_timing:{item}")
            for group, (count, worst) in sorted(endpoint_groups(violators).items(), key=lambda entry: entry[1][1])[:GROUPS_SHOWN]:
                lines.append(f"      {count:6} endpoint{'s' if count > 1 else ''} down to {worst:.2f} ps at {group}")
        for (corner, check), (wns, tns) in sorted(summary["slack"].items()):
            if (corner, check) not in JUDGED:
                lines.append(f"info  {mode}_{corner}_{check}: wns {wns:.2f} ps, tns {tns:.2f} ps, not judged")

    lines.append(f"check_flat_timing: {failures} failed")
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
        for path in paths:
            if os.path.exists(path):
                report.write("\n" + open(path).read())
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
