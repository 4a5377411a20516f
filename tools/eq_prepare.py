#!/usr/bin/env python3
"""Prepares an eqcheck job: a copy of the netlist without the scan outputs, and the job file."""
import re
import sys
from pathlib import Path


def drop_outputs(text, ports):
    for port in ports:
        # Drop the port from the module header and keep it as an inner wire.
        text = re.sub(r"(\(\s*|,\s*)%s(\s*[,)])" % re.escape(port),
                      lambda m: m.group(1) if m.group(2).strip() == "," else m.group(2),
                      text, count=1)
        text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                      lambda m: "wire%s %s;" % (m.group(1) or "", port), text, count=1)
    return text


def main():
    if len(sys.argv) < 7:
        sys.exit("usage: eq_prepare.py NETLIST JOB TOP CLOCKS CONTROL LIBS [OUTPUT ...]")
    netlist, job, top, clocks, control, libs = sys.argv[1:7]
    ports = sys.argv[7:]
    folder = Path(job).parent
    text = Path(netlist).read_text()
    (folder / "in" / "netlist.v").write_text(drop_outputs(text, ports))
    quoted = lambda items: ", ".join("'%s'" % item for item in items)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: [%s]" % quoted(libs.split()),
        "mode: replace",
        # Payload registers carry no reset, so an x that the golden holds in them may be any value and they
        # may power up as anything until the reset has been seen.
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [%s]" % quoted(clocks.split()),
        "constants: {scan_en: 0}",
        # Both designs start from the reset held for a few ticks.
        "reset: {rst_n: 0}",
        "reset_cycles: 4",
        "unset_registers: chosen_after_reset",
        "control_rule: %s" % control,
        "hints: ['in/stages']",
        "budget_wall_s: 1800",
        "threads: 6",
        "report_json: report.json",
        "log_file: eqcheck_detail.log",
    ]
    Path(job).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
