"""Runs a clock check at ss and at ff and joins the two reports under one summary line.

python3 scripts/corners.py TITLE SCRIPT.tcl DATABASE.odb REPORT.txt [PARASITICS.spef]
"""
import os
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "ff")


def main():
    title, script, database, report = sys.argv[1:5]
    parasitics = sys.argv[5] if len(sys.argv) > 5 else ""
    report = Path(report)
    report.parent.mkdir(parents=True, exist_ok=True)
    if not Path(database).is_file():
        report.write_text(f"{title}: FAIL, no database {database}\n")
        print(report.read_text(), end="")
        return 1

    # One corner to a session, as sign-off does, because a session with both mixes them in the divided
    # clocks' latency.
    sections, verdicts = [], []
    for corner in CORNERS:
        section = report.with_name(f"{report.stem}_{corner}.txt")
        log = report.with_name(f"{report.stem}_{corner}.log")
        section.unlink(missing_ok=True)
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_ODB=database, CHECK_SPEF=parasitics,
                           CHECK_OUT=str(section))
        with log.open("w") as output:
            run = subprocess.run(["openroad", "-no_splash", "-threads", "2", "-exit", script],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT)
        lines = section.read_text().splitlines() if section.exists() else []

        # the last line of a finished section is its corner's verdict
        if lines and lines[-1].startswith(f"{corner}: ") and run.returncode in (0, 1):
            verdicts.append(lines[-1])
        else:
            verdicts.append(f"{corner}: FAIL, the session stopped with code {run.returncode}, see {log}")
        sections.append("\n".join(lines))

    passed = all(verdict.endswith("PASS") for verdict in verdicts)
    summary = f"{title}: {'PASS' if passed else 'FAIL'} ({'; '.join(verdicts)})"
    report.write_text(f"{summary}\n{Path(database).resolve()}\n\n" + "\n\n".join(sections) + "\n")
    print(summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
