#!/usr/bin/env python3
"""Write the small gate-level stand-ins of tdi_corrector that the simulation checks are tried on."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))

PORTS = [
    ("input", 1, "clk"), ("input", 1, "rst_n"), ("input", 1, "pix_valid"), ("input", 1, "pix_sof"),
    ("input", 1, "pix_sor"), ("input", 48, "pix_data"), ("input", 1, "enc_valid"), ("input", 10, "enc_x"),
    ("input", 7, "enc_y"), ("output", 1, "line_valid"), ("output", 1, "line_sol"), ("output", 1, "line_eol"),
    ("output", 1, "line_partial"), ("output", 64, "line_data"), ("input", 1, "hclk"), ("input", 1, "hresetn"),
    ("input", 1, "hsel"), ("input", 12, "haddr"), ("input", 2, "htrans"), ("input", 1, "hwrite"),
    ("input", 3, "hsize"), ("input", 3, "hburst"), ("input", 4, "hprot"), ("input", 1, "hmastlock"),
    ("input", 32, "hwdata"), ("input", 1, "hready"), ("output", 1, "hreadyout"), ("output", 32, "hrdata"),
    ("output", 1, "hresp"), ("output", 1, "irq"), ("input", 1, "bist_en"), ("input", 1, "bist_men"),
    ("input", 1, "bist_wen"), ("input", 1, "bist_ren"), ("input", 3, "bist_sel"), ("input", 9, "bist_addr"),
    ("input", 8, "bist_wdata"), ("input", 8, "bist_mask"), ("output", 64, "bist_rdata"), ("input", 1, "scan_en"),
    ("input", 1, "scan_mode"), ("input", 8, "scan_in"), ("output", 8, "scan_out"),
]


def header(title):
    lines = [f"// {title}", "// Written by tests/cases/sim_checks/make_cases.py", ""]
    lines.append("module tdi_corrector (" + ", ".join(name for _, _, name in PORTS) + ");")
    for direction, width, name in PORTS:
        bus = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {direction}{bus} {name};")
    lines += ["", "  wire zero;", "  wire one;", "  sg13g2_tielo tie_zero (.L_LO(zero));",
              "  sg13g2_tiehi tie_one (.L_HI(one));", ""]
    return lines


def flop(name, clock, reset, data, q, scan_data="zero", scan_enable="zero"):
    return (f"  sg13g2_sdfrbpq_1 {name} (.Q({q}), .CLK({clock}), .RESET_B({reset}), .D({data}), "
            f".SCD({scan_data}), .SCE({scan_enable}));")


def reset_case(unreset_irq):
    """Control outputs from reset registers; with unreset_irq, irq comes from one without reset."""
    title = "Stand-in with irq from a register that has no reset" if unreset_irq else \
        "Stand-in with every control output from a reset register"
    lines = header(title)
    for name in ("line_valid", "line_sol", "line_eol", "line_partial"):
        lines.append(flop(f"{name}_q", "clk", "rst_n", "zero", name))
    lines.append(flop("hresp_q", "hclk", "hresetn", "zero", "hresp"))
    lines.append("  wire hreadyout_n;")
    lines.append(flop("hreadyout_q", "hclk", "hresetn", "zero", "hreadyout_n"))
    lines.append("  sg13g2_inv_1 hreadyout_inv (.A(hreadyout_n), .Y(hreadyout));")
    if unreset_irq:
        lines.append(flop("irq_q", "hclk", "one", "irq", "irq"))
    else:
        lines.append(flop("irq_q", "hclk", "hresetn", "zero", "irq"))
    for index in range(32):
        lines.append(flop(f"hrdata_q_{index}", "hclk", "hresetn", "zero", f"hrdata[{index}]"))
    for index in range(8):
        lines.append(f"  assign scan_out[{index}] = zero;")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def scan_case(broken):
    """Eight chains of 12 scan flops, chain 7 on hclk; broken adds one fault to chains 2, 4, 5 and 6."""
    title = "Stitched stand-in with a cut link (chain 2), a short chain (4), a chain with an hclk " \
        "flop (5) and one behind a clock gate whose SCE is tied low (6)" if broken else \
        "Stitched stand-in with eight sound chains, some flops behind clock gates"
    lines = header(title)
    lines += ["  wire gated_clk;", "  wire gated_hclk;", "  wire stuck_clk;",
              "  sg13g2_slgcp_1 clk_gate (.GATE(zero), .SCE(scan_en), .CLK(clk), .GCLK(gated_clk));",
              "  sg13g2_slgcp_1 hclk_gate (.GATE(zero), .SCE(scan_en), .CLK(hclk), .GCLK(gated_hclk));",
              "  sg13g2_slgcp_1 stuck_gate (.GATE(zero), .SCE(zero), .CLK(clk), .GCLK(stuck_clk));", ""]
    for chain in range(8):
        length = 6 if broken and chain == 4 else 12
        net = f"scan_in[{chain}]"
        for index in range(length):
            clock = "hclk" if chain == 7 else "clk"
            if index % 4 == 3:
                clock = "gated_hclk" if chain == 7 else "gated_clk"
            if broken and chain == 5 and index == length - 1:
                clock = "hclk"
            if broken and chain == 6 and index in (4, 5):
                clock = "stuck_clk"
            q = f"chain{chain}_q{index}"
            scan_data = "zero" if broken and chain == 2 and index == 6 else net
            lines.append(f"  wire {q};")
            lines.append(flop(f"chain{chain}_flop{index}", clock, "one", q, q, scan_data, "scan_en"))
            net = q
        lines.append(f"  assign scan_out[{chain}] = {net};")
        lines.append("")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    cases = {
        "reset_x_bad.v": reset_case(True),
        "reset_x_good.v": reset_case(False),
        "scan_flush_bad.v": scan_case(True),
        "scan_flush_good.v": scan_case(False),
    }
    for name, text in cases.items():
        with open(os.path.join(HERE, name), "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
