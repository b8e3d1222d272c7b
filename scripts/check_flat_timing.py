#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

JUDGED = [("SS", "setup"), ("FF", "hold"), ("TT", "setup"), ("TT", "hold")]
CORNERS = ["SS", "FF", "TT"]
ANNOTATION = ["unannotated_top", "unannotated_slices", "partial"]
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


def read_report(path):
    summary = {"slack": {}, "missing": [], "annotation": {}, "mode": None, "corners": None, "instances": None,
               "violators": {}, "unannotated": [], "complete": False}
    for line in open(path):
        line = line.rstrip("\n")
        words = line.split()
        if not words:
            continue
        if words[0] == "mode" and len(words) == 2:
            summary["mode"] = words[1]
        elif words[0] == "corners":
            summary["corners"] = words[1:]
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
        elif words[0] == "slack" and SLACK.match(line):
            mode, corner, check, wns, tns = SLACK.match(line).groups()
            if mode != summary["mode"] or corner not in (summary["corners"] or []):
                raise ValueError(f"a figure of another session: {line}")
            summary["slack"][(corner, check)] = (float(wns), float(tns))
        elif words == ["complete"]:
            summary["complete"] = True
        else:
            raise ValueError(f"unreadable line: {line}")
    if not summary["mode"] or summary["corners"] is None:
        raise ValueError("no mode or corners line")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing of the design across its hierarchy.")
    parser.add_argument("reports", nargs="+", help="one summary a corner and mode, written by flat_timing.tcl")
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

    by_session = {}
    for path in args.reports:
        if not os.path.exists(path):
            verdict(False, "report", f"{path} is missing")
            continue
        try:
            summary = read_report(path)
        except (ValueError, OSError) as error:
            verdict(False, "report", f"{path}: {error}")
            continue
        if len(summary["corners"]) != 1:
            verdict(False, "report", f"{path} times {len(summary['corners'])} corners in one session, "
                    "where sign-off times one at a time")
            continue
        session = (summary["mode"], summary["corners"][0])
        if session in by_session:
            verdict(False, "report", f"{path} repeats {session[0]} at {session[1]}")
            continue
        if not summary["complete"]:
            verdict(False, "report", f"{path} has no closing line, so its session stopped before the end")
            continue
        by_session[session] = summary
        paths.append(path + ".paths")

    for mode in args.modes:
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            summary = by_session.get((mode, corner))
            if summary is None:
                verdict(False, session, "no report for this corner and mode")
                continue
            instances = summary["instances"] or []
            verdict(len(instances) == args.instances, f"{session} instances",
                    f"{len(instances)} slice instances with their parasitics, {args.instances} expected")
            for missing in summary["missing"]:
                verdict(False, f"{session} inputs", f"{missing} is missing, so those nets are timed without parasitics")
            counts = summary["annotation"]
            if not all(name in counts for name in ANNOTATION):
                verdict(False, f"{session} parasitics", "no annotation counts in the summary")
            else:
                lines.append(f"info  {session} parasitics: drivers without parasitics {counts['unannotated_top']} in the top "
                             f"and {counts['unannotated_slices']} in the slices, {counts['partial']} joined in part"
                             + (f"; in the top {', '.join(summary['unannotated'])}" if summary["unannotated"] else ""))
            for check in ("setup", "hold"):
                item = f"{session}_{check}"
                if (corner, check) not in summary["slack"]:
                    verdict(False, item, "no figure in the summary")
                    continue
                wns, tns = summary["slack"][(corner, check)]
                if (corner, check) not in JUDGED:
                    lines.append(f"info  {item}: wns {wns:.2f} ps, tns {tns:.2f} ps, not judged")
                    continue
                violators = summary["violators"].get(item, [])
                verdict(wns >= 0, item, f"wns {wns:.2f} ps, tns {tns:.2f} ps" + (f", {len(violators)} endpoints" if violators else ""),
                        f"{args.design}:flat_timing:{item}")
                for group, (count, worst) in sorted(endpoint_groups(violators).items(), key=lambda entry: entry[1][1])[:GROUPS_SHOWN]:
                    lines.append(f"      {count:6} endpoint{'s' if count > 1 else ''} down to {worst:.2f} ps at {group}")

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
