#!/usr/bin/env python3
"""Netlist with one banned cell for the banned-cell count."""

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# One cell of each kind the count must pass, and one xp33 NAND that it must find.
NETLIST = """\
// Banned-cell count case: one banned cell, u_bad (NAND2xp33_ASAP7_75t_L).
// Written by scripts/make_banned_netlist.py, not edited by hand.
module banned_case (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire n2;
  wire qn;

  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
  NAND2xp33_ASAP7_75t_L u_bad (.A(n1), .B(b), .Y(n2));
  SDFHx1_ASAP7_75t_L \\u_flop$_DFF_P_  (.CLK(clk), .D(n2), .SE(1'b0), .SI(1'b0), .QN(qn));
  INVx1_ASAP7_75t_SL u_inverter (.A(qn), .Y(q));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "kit" / "one_banned.v"))
    args = parser.parse_args()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(NETLIST)
    print(f"banned case: wrote {args.out}")


if __name__ == "__main__":
    main()
