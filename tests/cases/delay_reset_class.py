#!/usr/bin/env python3
# Reset-assertion class of the netlist runs' verdict
import argparse
import subprocess
import sys
from pathlib import Path

NETLIST = """module rank_match (clk, rst_n, ring_clk, ring_rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input data_in;
  output data_out;
  sg13g2_buf_2 clock_buffer (.A(clk), .X(clock_leaf));
  sg13g2_buf_2 reset_buffer (.A(rst_n), .X(reset_leaf));
  sg13g2_tiehi tie_high (.L_HI(tied_high));
  sg13g2_sdfrbpq_2 \\u_core.cleared_reg  (.CLK(clock_leaf), .RESET_B(reset_leaf), .D(data_in), .SCD(data_in), .SCE(data_in), .Q(cleared));
  sg13g2_sdfrbpq_2 \\u_core.held_reg  (.CLK(clock_leaf), .RESET_B(tied_high), .D(cleared), .SCD(cleared), .SCE(data_in), .Q(data_out));
endmodule
"""

LOG = """[0.0 ns] test resets, seed 1, coarse_groups 64, clk 7.52 ns
ANNOTATION complete: 2 instances
NETLIST reset rst_n 0 at 100.0 ns
NETLIST reset to outputs at most 1.000 ns (rst_n), 1.000 ns (ring_rst_n)
NETLIST unknown output samples 0
TIMING CHECKS 2 violations
BENCH PASS
"""

HEADER = "time_ps\tinstance\tcell\tcheck\treference_ps\tdata_ps\tlimit_ps\tshort_ps"
VIOLATIONS = [
    "100300\ttop.dut.u_core.cleared_reg\tsg13g2_sdfrbpq_2\tsetuphold\t100300\t100200\t150\t50",
    "100300\ttop.dut.u_core.held_reg\tsg13g2_sdfrbpq_2\tsetuphold\t100300\t100250\t150\t100",
]


def progress(message):
    print(f"delay_reset_class: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Show that a violation at a flop without reset fails a netlist run.")
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # Write a netlist with one flop that the core reset clears and one without reset
    (work / "rank_match.v").write_text(NETLIST)
    (work / "sim.log").write_text(LOG)
    (work / "violations.tsv").write_text("\n".join([HEADER] + VIOLATIONS) + "\n")
    progress(f"wrote a two-flop netlist, a run log and two violations 150 to 250 ps after rst_n falls in {work}")

    # Judge the run
    command = [sys.executable, "scripts/judge_delay_run.py", "--netlist", str(work / "rank_match.v"),
               "--log", str(work / "sim.log"), "--violations", str(work / "violations.tsv"),
               "--classified", str(work / "classified.tsv"), "--scope", "top.dut", "--run", "resets",
               "--seed", "1", "--corner", "slow", "--status", "0", "--seconds", "0",
               "--clk-period", "7.52", "--ring-period", "50"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="")

    # Expect the flop without reset to fail the run and the cleared one to be excused
    classes = {}
    classified = work / "classified.tsv"
    if classified.is_file():
        for line in classified.read_text().splitlines()[1:]:
            fields = line.split("\t")
            classes[fields[1].removeprefix("top.dut.")] = fields[-1]
    progress(f"classes: {classes}")
    if result.returncode != 1:
        progress(f"FAIL the verdict exited {result.returncode}, not 1")
        return 1
    if classes.get("u_core.held_reg") != "fault" or classes.get("u_core.cleared_reg") != "reset assertion":
        progress("FAIL the flop without reset was not a fault, or the cleared flop was not excused")
        return 1
    if "timing fault setuphold at u_core.held_reg" not in result.stdout:
        progress("FAIL the verdict did not name the flop without reset")
        return 1
    progress("PASS a violation at the flop without reset fails the run, and the cleared flop's is excused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
