#!/usr/bin/env python3
# Classes of the netlist runs' verdict
import argparse
import subprocess
import sys
from pathlib import Path

NETLIST = """module rank_match (clk, rst_n, ring_clk, ring_rst_n, data_in, data_out, ring_data);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input data_in;
  output data_out;
  output ring_data;
  sg13g2_buf_2 clock_buffer (.A(clk), .X(clock_leaf));
  sg13g2_buf_2 ring_clock_buffer (.A(ring_clk), .X(ring_leaf));
  sg13g2_buf_2 reset_buffer (.A(rst_n), .X(reset_leaf));
  sg13g2_buf_2 ring_reset_buffer (.A(ring_rst_n), .X(ring_reset_leaf));
  sg13g2_tiehi tie_high (.L_HI(tied_high));
  sg13g2_sdfrbpq_2 \\u_core.cleared_reg  (.CLK(clock_leaf), .RESET_B(reset_leaf), .D(data_in), .SCD(data_in), .SCE(data_in), .Q(cleared));
  sg13g2_sdfrbpq_2 \\u_core.inner_reg  (.CLK(clock_leaf), .RESET_B(tied_high), .D(cleared), .SCD(cleared), .SCE(data_in), .Q(inner));
  sg13g2_sdfrbpq_2 \\u_core.local_reg  (.CLK(clock_leaf), .RESET_B(reset_leaf), .D(inner), .SCD(inner), .SCE(data_in), .Q(local));
  sg13g2_sdfrbpq_2 \\u_core.hold_reg  (.CLK(clock_leaf), .RESET_B(tied_high), .D(local), .SCD(local), .SCE(data_in), .Q(hold));
  sg13g2_inv_2 hold_inverter (.A(hold), .Y(hold_n));
  sg13g2_sdfrbpq_2 \\u_ring.copy_reg  (.CLK(ring_leaf), .RESET_B(ring_reset_leaf), .D(hold_n), .SCD(hold_n), .SCE(data_in), .Q(ring_data));
  sg13g2_sdfrbpq_2 \\u_core.port_reg  (.CLK(clock_leaf), .RESET_B(tied_high), .D(cleared), .SCD(cleared), .SCE(data_in), .Q(data_out));
  sg13g2_sdfrbpq_2 \\u_control_crossing.status_hold[0]$_DFFE_PP_  (.CLK(clock_leaf), .RESET_B(tied_high), .D(local), .SCD(local), .SCE(data_in), .Q(status_word));
  sg13g2_sdfrbpq_2 \\u_control_crossing.ring_status[0]$_DFFE_PP0P_  (.CLK(ring_leaf), .RESET_B(ring_reset_leaf), .D(status_word), .SCD(status_word), .SCE(data_in), .Q(ring_status));
  sg13g2_sdfrbpq_2 \\u_control_crossing.config_hold[0]$_DFFE_PP_  (.CLK(ring_leaf), .RESET_B(tied_high), .D(data_in), .SCD(data_in), .SCE(data_in), .Q(config_word));
  sg13g2_sdfrbpq_2 \\u_control_crossing.core_config[0]$_DFFE_PP0P_  (.CLK(clock_leaf), .RESET_B(reset_leaf), .D(config_word), .SCD(config_word), .SCE(data_in), .Q(core_config));
endmodule
"""

# Give the scan flops D, SCE and SCD limits
# The widest limits are at the falling edges, and the longest wire, 10 ps, goes
# into SCE, so the window is 190 ps before the edge to 60 ps after it. The
# violations below give the SCD limits of 200 and 40 ps.
SDF_CELL = """ (CELL
  (CELLTYPE "sg13g2_sdfrbpq_2")
  (INSTANCE {instance})
  (DELAY
   (ABSOLUTE
    (COND SCE == 1'b0
     (IOPATH CLK Q (0.3000::0.3000) (0.3000::0.3000)))
   )
  )
  (TIMINGCHECK
    (SETUP (posedge D) (posedge CLK) (0.1400::0.1450))
    (SETUP (negedge D) (posedge CLK) (0.1400::0.1500))
    (SETUP (posedge SCE) (posedge CLK) (0.1200::0.1200))
    (SETUP (negedge SCE) (posedge CLK) (0.1500::0.1800))
    (SETUP (negedge SCD) (posedge CLK) (0.2000::0.2000))
    (HOLD (posedge D) (posedge CLK) (0.0200::0.0200))
    (HOLD (negedge D) (posedge CLK) (0.0500::0.0500))
    (HOLD (posedge SCE) (posedge CLK) (-0.0300::-0.0300))
    (HOLD (negedge SCE) (posedge CLK) (-0.0200::-0.0200))
    (HOLD (negedge SCD) (posedge CLK) (0.0400::0.0400))
    (REMOVAL (posedge RESET_B) (posedge CLK) (-0.1500::-0.1500))
  )
 )
"""
SDF_FLOPS = [r"u_core\.port_reg", r"u_control_crossing\.status_hold\[0\]\$_DFFE_PP_"]
SDF_WIRES = """ (CELL
  (CELLTYPE "rank_match")
  (INSTANCE)
  (DELAY
   (ABSOLUTE
""" + "".join(f"    (INTERCONNECT driver/Y {flop}/D (0.0020::0.0050) (0.0020::0.0050))\n"
          f"    (INTERCONNECT enable/X {flop}/SCE (0.0020::0.0100) (0.0020::0.0100))\n" for flop in SDF_FLOPS) + """   )
  )
 )
"""

LOG = """[0.0 ns] test resets, seed 1, coarse_groups 64, clk 7.52 ns
ANNOTATION complete: 11 instances, {unsolved} negative check pairs without an exact delayed-signal solution
{reset_lines}{crossing_lines}{trace_lines}NETLIST holding register loads {status_loads} (status_hold), {config_loads} (config_hold)
{copy_summary}NETLIST reset to outputs at most 1.000 ns (rst_n), 1.000 ns (ring_rst_n)
NETLIST unknown output samples 0
TIMING CHECKS {count} violations
BENCH {bench}
"""

HEADER = "time_ps\tinstance\tcell\tcheck\treference_ps\tdata_ps\tlimit_ps\tshort_ps"
VIOLATIONS = [
    "100300\ttop.dut.u_core.cleared_reg\tsg13g2_sdfrbpq_2\tsetuphold\t100300\t100200\t150\t50",
    "100300\ttop.dut.u_core.inner_reg\tsg13g2_sdfrbpq_2\tsetuphold\t100300\t100220\t150\t70",
    "100300\ttop.dut.u_core.hold_reg\tsg13g2_sdfrbpq_2\tsetuphold\t100300\t100240\t150\t90",
    "100300\ttop.dut.u_core.port_reg\tsg13g2_sdfrbpq_2\tsetuphold\t100300\t100250\t150\t100",
]
STATUS_VIOLATION = "100300\ttop.dut.u_control_crossing.status_hold[0]$_DFFE_PP_\tsg13g2_sdfrbpq_2\tsetup\t100300\t100240\t150\t90"
CONFIG_VIOLATION = "100300\ttop.dut.u_control_crossing.config_hold[0]$_DFFE_PP_\tsg13g2_sdfrbpq_2\tsetup\t100300\t100240\t150\t90"
STATUS_BIT = "u_control_crossing.status_hold[0]$_DFFE_PP_"
CONFIG_BIT = "u_control_crossing.config_hold[0]$_DFFE_PP_"

# Assert the core reset, the ring reset, or both
CORE_RESET = "NETLIST reset rst_n 0 at 100.0 ns\n"
RING_RESET = "NETLIST reset ring_rst_n 0 at 100.0 ns\n"
RING_HELD = "NETLIST reset ring_rst_n 0 at 50.0 ns\n"

# Load each holding register at the reset's edge and next at 400 ns
# With the one-period widening at 7.52 ns the sample stands from 92.72 to
# 407.52 ns.
STATUS_LOADS = "NETLIST status_hold load at 100.0 ns\nNETLIST status_hold load at 400.0 ns\n"
CONFIG_LOADS = "NETLIST config_hold load at 100.0 ns\nNETLIST config_hold load at 400.0 ns\n"
STATUS_OUTSIDE = ("NETLIST status_hold copy edges from 20.0 to 70.0 ns\n"
                  "NETLIST status_hold copy edges from 410.0 to 600.0 ns\n")
CONFIG_OUTSIDE = ("NETLIST config_hold copy edges from 20.0 to 90.0 ns\n"
                  "NETLIST config_hold copy edges from 410.0 to 600.0 ns\n")

# The run whose log leaves out the count of copy runs
UNCOUNTED = "copy runs not counted"

# Violate the SCD setup or hold limit at the edge at 100.3 ns
STATUS_SCD = "100240\ttop.dut.u_control_crossing.status_hold[0]$_DFFE_PP_\tsg13g2_sdfrbpq_2\tsetup\t100300\t100240\t200\t140"
STATUS_SCD_HOLD = "100320\ttop.dut.u_control_crossing.status_hold[0]$_DFFE_PP_\tsg13g2_sdfrbpq_2\thold\t100300\t100320\t40\t20"
PORT_SCD = "100240\ttop.dut.u_core.port_reg\tsg13g2_sdfrbpq_2\tsetup\t100300\t100240\t200\t140"
PORT_BIT = "u_core.port_reg"
STATUS_LATER = STATUS_SCD.replace("\t100240\t200\t140", "\t100250\t200\t150").replace("100240", "100250", 1)
HOLD_REG_FAULT = VIOLATIONS[2]
UNREADABLE_TIME = STATUS_SCD.replace("\t100300\t", "\t100.3ns\t")
STATUS_COPIED = STATUS_LOADS + "NETLIST status_hold copy edges from 150.0 to 250.0 ns\n"


# Write the trace lines of one flop
# D starts at 1 and SCE settles at 0. Further changes are (pin, value, ns).
def trace(name, changes=(), sce_start="0", counted=None):
    events = [("D", "1", 0.0), ("SCE", "x", 0.0), ("D", "0", 50.0), ("D", "1", 100.0), ("SCE", sce_start, 0.8)]
    events += list(changes)
    lines = "".join(f"NETLIST trace {name} {pin} {value} at {time:.3f} ns\n" for pin, value, time in events)
    changes_d = sum(1 for pin, value, time in events if pin == "D") - 1
    changes_sce = sum(1 for pin, value, time in events if pin == "SCE") - 1
    if counted is not None:
        changes_d = counted
    return lines + f"NETLIST trace {name} changes {changes_d} (D), {changes_sce} (SCE)\n"


# Trace the status bit
# Each option set names the traced flops and their lines. It may also set the
# unsolved pairs, the bench's verdict, another first run, or one SDF line
# replaced by another.
def traced_status(changes=(), **options):
    return dict({"traced": [STATUS_BIT], "trace": trace(STATUS_BIT, changes)}, **options)


# Each run: resets, crossing lines, violations, expected exit and classes
RUNS = {
    "ring live": (CORE_RESET, "", VIOLATIONS, 1,
                  {"u_core.cleared_reg": "reset assertion", "u_core.inner_reg": "reset assertion",
                   "u_core.hold_reg": "fault", "u_core.port_reg": "fault"}),
    "ring held": (RING_HELD + CORE_RESET, "", VIOLATIONS, 1,
                  {"u_core.cleared_reg": "reset assertion", "u_core.inner_reg": "reset assertion",
                   "u_core.hold_reg": "reset assertion", "u_core.port_reg": "fault"}),
    "status not copied": (CORE_RESET, STATUS_LOADS + STATUS_OUTSIDE, [STATUS_VIOLATION], 0,
                          {STATUS_BIT: "reset assertion"}),
    "status copied": (CORE_RESET, STATUS_LOADS + STATUS_OUTSIDE
                      + "NETLIST status_hold copy edges from 150.0 to 250.0 ns\n", [STATUS_VIOLATION], 1,
                      {STATUS_BIT: "fault"}),
    "status copied after the load, inside the widening": (
        CORE_RESET, STATUS_LOADS + "NETLIST status_hold copy edges from 405.0 to 405.0 ns\n",
        [STATUS_VIOLATION], 1, {STATUS_BIT: "fault"}),
    "status copied before the violation, inside the widening": (
        CORE_RESET, STATUS_LOADS + "NETLIST status_hold copy edges from 50.0 to 95.0 ns\n",
        [STATUS_VIOLATION], 1, {STATUS_BIT: "fault"}),
    "status copied to the end without a later load": (
        CORE_RESET, "NETLIST status_hold load at 100.0 ns\nNETLIST status_hold copy edges from 900.0 ns to the end\n",
        [STATUS_VIOLATION], 1, {STATUS_BIT: "fault"}),
    "config not copied": (RING_RESET, CONFIG_LOADS + CONFIG_OUTSIDE, [CONFIG_VIOLATION], 0,
                          {CONFIG_BIT: "reset assertion"}),
    "config copied": (RING_RESET, CONFIG_LOADS + CONFIG_OUTSIDE
                      + "NETLIST config_hold copy edges from 300.0 to 300.0 ns\n", [CONFIG_VIOLATION], 1,
                      {CONFIG_BIT: "fault"}),
    UNCOUNTED: (CORE_RESET, STATUS_LOADS + STATUS_OUTSIDE, [STATUS_VIOLATION], 2, {}),
    "unreadable copy line": (CORE_RESET, STATUS_LOADS + "NETLIST status_hold copy edges from 150.0 ns\n",
                             [STATUS_VIOLATION], 2, {}),
    "status copied, trace asked for": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 3, {STATUS_BIT: "fault"},
                                       {"request": [STATUS_BIT]}),
    "status copied, D and SCE steady": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 0, {STATUS_BIT: "scan pin"},
                                        traced_status()),
    "status copied, hold check, D and SCE steady": (CORE_RESET, STATUS_COPIED, [STATUS_SCD_HOLD], 0,
                                                    {STATUS_BIT: "scan pin"}, traced_status()),
    "port register, D and SCE steady": (CORE_RESET, "", [PORT_SCD], 0, {PORT_BIT: "scan pin"},
                                        {"traced": [PORT_BIT], "trace": trace(PORT_BIT)}),
    "status copied, D changes inside its setup limit": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"}, traced_status([("D", "0", 100.16)])),
    "status copied, D changes inside the SCE setup limit": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"}, traced_status([("D", "0", 100.13)])),
    "status copied, D changes inside the wire's widening": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"}, traced_status([("D", "0", 100.112)])),
    "status copied, D changes inside its hold limit": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"}, traced_status([("D", "0", 100.34)])),
    "status copied, hold check, D changes inside its hold limit": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD_HOLD], 1, {STATUS_BIT: "fault"}, traced_status([("D", "0", 100.34)])),
    "status copied, SCE at 1": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"},
                                {"traced": [STATUS_BIT], "trace": trace(STATUS_BIT, sce_start="1")}),
    "status copied, SCE pulses inside the window": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"},
        traced_status([("SCE", "1", 100.2), ("SCE", "0", 100.32)])),
    "status copied, D unknown": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"},
                                 traced_status([("D", "x", 100.1)])),
    "status copied, pairs unsolved": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1, {STATUS_BIT: "fault"},
                                      traced_status(unsolved=2)),
    "status copied, first run differs": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
                                         traced_status(first=[STATUS_SCD, PORT_SCD])),
    "status copied, SDF check in another form": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
        traced_status(sdf=("(SETUP (posedge SCE) (posedge CLK) (0.1200::0.1200))",
                           "(SETUPHOLD (posedge SCE) (posedge CLK) (0.1200::0.1200) (0.0100::0.0100))"))),
    "status copied, SDF limit missing": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
        traced_status(sdf=("(HOLD (posedge D) (posedge CLK) (0.0200::0.0200))", ""))),
    "status copied, SDF check added in another form": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
        traced_status(sdf=("    (REMOVAL (posedge RESET_B)", "    (SETUPHOLD (posedge SCE) (posedge CLK) (0.4000::0.4000) "
                                                              "(0.1000::0.1000))\n    (REMOVAL (posedge RESET_B)"))),
    "status copied, SDF limit of SCE missing": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
        traced_status(sdf=("(HOLD (posedge SCE) (posedge CLK) (-0.0300::-0.0300))", ""))),
    "status copied, SDF port delay at D": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
        traced_status(sdf=("    (COND SCE == 1'b0", "    (PORT D (0.0100::0.0100) (0.0100::0.0100))\n    (COND SCE == 1'b0"))),
    "status copied, first run differs in a time": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
                                                   traced_status(first=[STATUS_LATER])),
    "status copied, bench failed, no trace asked for": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 1,
                                                        {STATUS_BIT: "fault"}, {"request": [], "bench": "FAIL"}),
    "status copied beside a fault at another check, no trace asked for": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD, HOLD_REG_FAULT], 1,
        {STATUS_BIT: "fault", "u_core.hold_reg": "fault"}, {"request": []}),
    "violation time unreadable": (CORE_RESET, STATUS_COPIED, [UNREADABLE_TIME], 2, {}),
    "status copied, trace missing": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
                                     {"traced": [STATUS_BIT], "trace": ""}),
    "status copied, trace miscounted": (CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
                                        {"traced": [STATUS_BIT], "trace": trace(STATUS_BIT, counted=5)}),
    "status copied, unreadable trace line": (
        CORE_RESET, STATUS_COPIED, [STATUS_SCD], 2, {},
        {"traced": [STATUS_BIT], "trace": trace(STATUS_BIT) + f"NETLIST trace {STATUS_BIT} D 1\n"}),
}


def progress(message):
    print(f"delay_reset_class: {message}", flush=True)


# Judge one run and read the classes it gave
def judge(work, name, reset_lines, crossing_lines, violations, options):
    folder = work / name.replace(" ", "_").replace(",", "")
    folder.mkdir(parents=True, exist_ok=True)
    counts = {}
    for register in ("status_hold", "config_hold"):
        counts[register, "load"] = crossing_lines.count(f"{register} load at ")
        counts[register, "copy"] = crossing_lines.count(f"{register} copy edges from ")
    copy_summary = (f"NETLIST holding register copy runs {counts['status_hold', 'copy']} (status_hold), "
                    f"{counts['config_hold', 'copy']} (config_hold)\n")
    if name == UNCOUNTED:
        copy_summary = ""
    traced = options.get("traced", [])
    trace_lines = options.get("trace", "")
    if traced:
        trace_lines += f"NETLIST traced flops {len(traced)}\n"
    (folder / "sim.log").write_text(LOG.format(reset_lines=reset_lines, crossing_lines=crossing_lines,
                                               trace_lines=trace_lines, unsolved=options.get("unsolved", 0),
                                               status_loads=counts["status_hold", "load"],
                                               config_loads=counts["config_hold", "load"],
                                               copy_summary=copy_summary, count=len(violations),
                                               bench=options.get("bench", "PASS")))
    (folder / "violations.tsv").write_text("\n".join([HEADER] + violations) + "\n")
    sdf = work / "rank_match.sdf"
    if "sdf" in options:
        original, replacement = options["sdf"]
        text = sdf.read_text()
        if original not in text:
            progress(f"{name}: the SDF has no line {original}")
            return None, {}, ""
        sdf = folder / "rank_match.sdf"
        sdf.write_text(text.replace(original, replacement))
    command = [sys.executable, "scripts/judge_delay_run.py", "--netlist", str(work / "rank_match.v"),
               "--sdf", str(sdf), "--log", str(folder / "sim.log"), "--violations", str(folder / "violations.tsv"),
               "--classified", str(folder / "classified.tsv"), "--scope", "top.dut", "--run", "resets",
               "--seed", "1", "--corner", "slow", "--status", "0", "--seconds", "0",
               "--clk-period", "7.52", "--ring-period", "50"]
    if traced:
        (folder / "traced.txt").write_text("".join(f"{flop}\n" for flop in traced))
        (folder / "first.tsv").write_text("\n".join([HEADER] + options.get("first", violations)) + "\n")
        command += ["--traced", str(folder / "traced.txt"), "--first-violations", str(folder / "first.tsv")]
    if "request" in options:
        command += ["--trace-request", str(folder / "trace_request.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="")
    classes = {}
    classified = folder / "classified.tsv"
    if classified.is_file():
        for line in classified.read_text().splitlines()[1:]:
            fields = line.split("\t")
            classes[fields[1].removeprefix("top.dut.")] = fields[-1]
    progress(f"{name}: exit {result.returncode}, classes {classes}")
    request = options.get("request")
    if request is not None:
        listed = (folder / "trace_request.txt").read_text().split() if (folder / "trace_request.txt").is_file() else []
        if listed != request:
            progress(f"{name}: the trace request lists {listed}, not {request}")
            return None, classes, result.stdout
    return result.returncode, classes, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Show which flops without reset fail a netlist run at a reset.")
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # Write a netlist whose flops without reset are read inside the core, by the ring and at a port
    (work / "rank_match.v").write_text(NETLIST)
    cells = "".join(SDF_CELL.format(instance=instance) for instance in SDF_FLOPS)
    (work / "rank_match.sdf").write_text(f'(DELAYFILE\n (DESIGN "rank_match")\n (DIVIDER /)\n (TIMESCALE 1ns)\n'
                                         f'{SDF_WIRES}{cells})\n')
    progress(f"wrote a netlist with violations 200 to 250 ps after rst_n falls, and its SDF, in {work}")

    # Judge each run
    failures = 0
    for name, (reset_lines, crossing_lines, violations, expected_status, expected_classes, *rest) in RUNS.items():
        options = rest[0] if rest else {}
        status, classes, report = judge(work, name, reset_lines, crossing_lines, violations, options)
        unnamed = [element for element, kind in expected_classes.items()
                   if kind == "fault" and expected_status == 1 and f" at {element}, " not in report]
        if violations in ([STATUS_SCD], [STATUS_SCD_HOLD]) and expected_status == 1 \
                and " pin SCD by its limit" not in report:
            unnamed.append("pin SCD")
        if status != expected_status or classes != expected_classes or unnamed:
            progress(f"FAIL {name}: expected exit {expected_status} and classes {expected_classes}")
            failures += 1
    if failures:
        return 1
    progress("PASS a flop without reset that a live domain or a port reads fails the run, one read inside its "
             "own domain or by a domain in reset is excused, a holding register's sample is excused only "
             "where no copy edge falls before its next load, a setup or hold violation at a scan flop passes "
             "only where its trace shows SCE at 0 and D steady through the widest limits and wire, and a log "
             "whose copy runs or traces cannot be read, or whose traced run differs, is not judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
