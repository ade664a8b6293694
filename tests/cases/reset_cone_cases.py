#!/usr/bin/env python3
"""Bad inputs of the reset-cone check, each made from a final netlist with
one reset fault, and the line that the check must then print:

    reset_cone_cases.py NETLIST OUT_DIR

writes OUT_DIR/NAME.v and OUT_DIR/NAME.expect for each case."""

import os
import re
import sys


def instance(text, name):
    """The span of one instance statement, by its name."""
    match = re.search(r"\n\s*\w+\s+\\?%s\s*\(.*?\);" % re.escape(name), text, re.S)
    if not match:
        sys.exit("reset cone cases: no instance %s" % name)
    return match.span()


def pin_net(text, name, pin):
    start, end = instance(text, name)
    match = re.search(r"\.%s\s*\(([^()]*)\)" % pin, text[start:end])
    if not match:
        sys.exit("reset cone cases: %s has no pin %s" % (name, pin))
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance(text, name)
    body, count = re.subn(r"(\.%s\s*\()([^()]*)(\))" % pin, lambda m: m.group(1) + net + m.group(3),
                          text[start:end], count=1)
    if count != 1:
        sys.exit("reset cone cases: %s has no pin %s" % (name, pin))
    return text[:start] + body + text[end:]


def main():
    netlist, out_dir = sys.argv[1:]
    text = open(netlist).read()
    os.makedirs(out_dir, exist_ok=True)
    cases = {}

    # A macro's first address bit on the core reset, the D net of the
    # synchronizer's copy flop
    reset_net = pin_net(text, r"u_rst_core.rst_copy_n$_DFF_PN0_", "D")
    start, end = instance(text, r"u_bank_eig.u_sram0.u_macro")
    body, count = re.subn(r"(\.addr_in\(\{)\s*([^,}]+)", lambda m: m.group(1) + reset_net, text[start:end], count=1)
    if count != 1:
        sys.exit("reset cone cases: u_bank_eig.u_sram0.u_macro has no addr_in concatenation")
    cases["reset_cone_macro_address"] = (text[:start] + body + text[end:],
                                         "FAIL reset cone: u_bank_eig.u_sram0.u_macro (1) is not cleared by rst_n")

    # A copy flop's D straight from the ring's reset port
    cases["reset_cone_copy_from_port"] = (set_pin(text, r"u_ring.copy_steps[0]$_DFFE_PP_", "D", "rst_ring_n"),
                                          "takes the reset port rst_ring_n, without its synchronizer")

    # The ring synchronizer's clears through an AND2 with its own tie
    clear = pin_net(text, r"u_rst_ring.rst_out_n$_DFF_PN0_", "RESETN")
    tie = pin_net(text, r"u_rst_ring.rst_out_n$_DFF_PN0_", "SETN")
    gated = text
    for flop in ("stage", "rst_out_n", "rst_copy_n"):
        gated = set_pin(gated, r"u_rst_ring.%s$_DFF_PN0_" % flop, "RESETN", "ring_reset_gated")
    gated = re.sub(r"\nendmodule", "\n AND2x2_ASAP7_75t_R ring_reset_gate (.A(%s),\n    .B(%s),\n    .Y(ring_reset_gated));"
                   "\nendmodule" % (clear, tie), gated, count=1)
    cases["reset_cone_gated_clear"] = (gated, "come from no named reset port through buffers and inverters alone")

    for name, (case_text, expect) in cases.items():
        if case_text == text:
            sys.exit("reset cone cases: %s changes nothing" % name)
        with open(os.path.join(out_dir, name + ".v"), "w") as out:
            out.write(case_text)
        with open(os.path.join(out_dir, name + ".expect"), "w") as out:
            out.write(expect + "\n")
        print("reset cone cases: wrote %s" % name)


if __name__ == "__main__":
    main()
