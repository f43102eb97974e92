#!/usr/bin/env python3
"""Delay that a spare gate adds to a register-to-register path at the slow corner, against the
distance from the path to the spare's group, for the pitch derivation of the spare-cell array."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

NETLIST = """module detour (input clk);
  wire q, near, far, tie, d;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(q));
  {tie}
  {body}
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(d), .QN());
endmodule
"""

DIRECT = "BUFx2_ASAP7_75t_R drive (.A(q), .Y(d));"
THROUGH = "BUFx2_ASAP7_75t_R drive (.A(q), .Y(near));\n  {gate} spare (.A(near), .B(tie), .Y(d));"


def ladder(name, driver, load, length, resistance, capacitance, segments=10):
    """A net of the given length as an RC ladder, driver pin first."""
    lines = [f"*D_NET {name} {capacitance * length:.6f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
    nodes = [driver] + [f"{name}:{index}" for index in range(1, segments)] + [load]
    for index, node in enumerate(nodes[1:], 1):
        lines.append(f"{index} {node} {capacitance * length / segments:.6f}")
    lines.append("*RES")
    for index, (first, second) in enumerate(zip(nodes, nodes[1:]), 1):
        lines.append(f"{index} {first} {second} {resistance * length / segments:.6f}")
    lines.append("*END\n")
    return "\n".join(lines)


def slack(libs, distance, gate, resistance, capacitance, folder):
    if distance is None:
        body = DIRECT
        nets = [ladder("d", "drive:Y", "capture:D", 1.0, resistance, capacitance)]
    else:
        body = THROUGH.format(gate=gate)
        nets = [ladder("near", "drive:Y", "spare:A", distance, resistance, capacitance),
                ladder("d", "spare:Y", "capture:D", distance, resistance, capacitance)]
    # the spare's other input at its non-controlling value
    tie = "TIELOx1_ASAP7_75t_R low (.L(tie));" if gate and gate.startswith(("NOR", "OR")) else \
        "TIEHIx1_ASAP7_75t_R high (.H(tie));"
    netlist = os.path.join(folder, "detour.v")
    spef = os.path.join(folder, "detour.spef")
    script = os.path.join(folder, "detour.tcl")
    open(netlist, "w").write(NETLIST.format(body=body, tie=tie))
    open(spef, "w").write('*SPEF "IEEE 1481-1998"\n*DESIGN "detour"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n'
                          '*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
                          '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n' + "\n".join(nets))
    reads = "\n".join(f"read_liberty {lib}" for lib in libs)
    open(script, "w").write(f"""{reads}
read_verilog {netlist}
link_design detour
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports clk]
read_spef {spef}
report_checks -path_delay max -to [get_pins capture/D] -format end -digits 2
""")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    found = re.search(r"capture/D \(DFFHQNx1_ASAP7_75t_R\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", result.stdout)
    if result.returncode or not found:
        sys.exit(f"spare_detour: no slack read for {distance} um\n{result.stdout}\n{result.stderr}")
    # the slack, so that the capture's setup time, which grows with the slew at D, is counted too
    return float(found.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--distances", nargs="+", type=float, default=[1, 5, 10, 15, 16, 20, 22.68, 25, 30, 37.8])
    parser.add_argument("--gates", nargs="+", default=["NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R"])
    # the flow's signal wire estimate, kilohm and femtofarad per micron
    parser.add_argument("--resistance", type=float, default=0.0323151)
    parser.add_argument("--capacitance", type=float, default=0.173323)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        base = slack(args.lib, None, None, args.resistance, args.capacitance, folder)
        print(f"spare_detour: direct path slack {base:.1f} ps in a 1000 ps cycle")
        print("distance_um," + ",".join(f"{gate}_ps" for gate in args.gates))
        for distance in args.distances:
            added = [base - slack(args.lib, distance, gate, args.resistance, args.capacitance, folder)
                     for gate in args.gates]
            print(f"{distance:g}," + ",".join(f"{value:.1f}" for value in added))
    return 0


if __name__ == "__main__":
    sys.exit(main())
