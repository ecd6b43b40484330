#!/usr/bin/env python3
"""Broken copies of the metal ECO's spare case, one fault each:

unlisted_spare  the list without the lines of spare_g01_inv_0
unlisted_pin    the list without the line that moves the select of spare_g16_mux2_0
stray_spare     input A of spare_g14_xor2_0 moved onto eco_full_line in the layout and netlist
wrong_net       the list moving the input of spare_g14_buf_0 onto eco_full_line, not eco_full_seen
design_pin      the list moving input B1 of _24550_ onto eco_partial_line, not eco_partial_event_n
wrong_tie       the list taking input A1 of spare_g16_mux2_0 from a tie net the plan does not give it
"""

import os
import re
import sys


def once(pattern, replacement, text, flags=0):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"break: no match for {pattern}")
    return result


def main():
    case, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    def_text = open(os.path.join(case, "good.def")).read()
    netlist = open(os.path.join(case, "good.v")).read()
    moves = open(os.path.join(case, "connections.txt")).read()

    def write_case(name, def_text, netlist, moves):
        for suffix, text in ((".def", def_text), (".v", netlist), (".txt", moves)):
            with open(os.path.join(out, name + suffix), "w") as handle:
                handle.write(text)

    # A used spare that the list no longer names
    text = moves
    for _ in range(2):
        text = once(r"^spare_g01_inv_0 .*\n", "", text, re.M)
    if "spare_g01_inv_0" in text:
        sys.exit("break: spare_g01_inv_0 is still on the list")
    write_case("unlisted_spare", def_text, netlist, text)

    # One pin of a used spare left off the list
    write_case("unlisted_pin", def_text, netlist, once(r"^spare_g16_mux2_0 S .*\n", "", moves, re.M))

    # A spare connected in the layout and netlist that the list does not name
    text = once(r"( - spare_g14_lo2 .*?) \( spare_g14_xor2_0 A \)", r"\1", def_text)
    text = once(r"( - eco_full_line .*?) \+ USE", r"\1 ( spare_g14_xor2_0 A ) + USE", text)
    write_case("stray_spare", text, once(r"(spare_g14_xor2_0 \(.*?)\.A\(spare_g14_lo2\)",
                                         r"\1.A(eco_full_line)", netlist, re.S), moves)

    # A listed pin on another net than the list says
    write_case("wrong_net", def_text, netlist,
               once(r"^(spare_g14_buf_0 A spare_g14_lo0) eco_full_seen$", r"\1 eco_full_line", moves, re.M))

    # A design cell's pin listed onto another net than it is on
    write_case("design_pin", def_text, netlist,
               once(r"^(_24550_ B1 _01235_) eco_partial_event_n$", r"\1 eco_partial_line", moves, re.M))

    # A spare's pin listed from another tie net than the plan's
    write_case("wrong_tie", def_text, netlist,
               once(r"^spare_g16_mux2_0 A1 spare_g16_lo2 ", "spare_g16_mux2_0 A1 spare_g16_lo0 ", moves, re.M))
    print(f"broken cases in {out}: unlisted_spare unlisted_pin stray_spare wrong_net design_pin wrong_tie")


if __name__ == "__main__":
    main()
