#!/usr/bin/env python3
# Directed cases of the enable mutants
import argparse
import os
import sys

COMMAND = "tests/cases/enable_mutants/enable_cases.py"


def case_one_cycle_reset(gen_cases):
    from caqueta_model import XFER_END, encode_send

    case = gen_cases.Case("one_cycle_reset", 1401)
    rng = case.rng
    case.idle(4)

    # Send a result packet, so that the local read pointer rests on its second slot, then reset for one cycle
    case.section("after a result")
    case.samples(0x100, [rng.getrandbits(64) for _ in range(8)])
    case.xfer_list(0, encode_send(0x77, 0x100, 8) + XFER_END)
    case.config(1, [0, 0])
    case.start(xfer=True)
    case.drain(40)
    case.reset(1)
    case.forward_packet(length=3)
    case.drain(10)

    # Reset for one cycle right behind a forwarded packet
    case.section("after a forwarded packet")
    case.forward_packet(length=4)
    case.drain()
    case.reset(1)
    case.forward_packet(length=1)
    case.status(20)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    return case


def case_shifter_self_select(gen_cases):
    from caqueta_model import MOP_END, encode_defa, encode_defb, encode_give, encode_pointer, encode_run, lane_word

    case = gen_cases.Case("shifter_self_select", 1402)
    rng = case.rng
    case.idle(4)
    case.samples(0, [lane_word([rng.randint(-32768, 32767) for _ in range(4)]) for _ in range(32)])
    case.params([lane_word([rng.randint(-32768, 32767) for _ in range(4)]) for _ in range(8)])

    # Store a shifted operand, so that the shifter holds a defined word, then select the shifter's own output
    # on one input while ALU1 gives the stored result. No other select reads the shifter then, and a left shift
    # by one changes its word in every cycle until the word is zero.
    shifted = encode_defa(0, shf=(gen_cases.OPERAND, gen_cases.ZERO), shf_fn=2, shf_amount=1, store_src=1)
    own_a = encode_defa(0, shf=(gen_cases.SHF, gen_cases.ZERO), shf_fn=2, shf_amount=1,
                        alu1=(gen_cases.OPERAND, gen_cases.PAR), alu1_fn=0, store_src=2)
    own_b = encode_defa(0, shf=(gen_cases.OPERAND, gen_cases.SHF), shf_fn=2, shf_amount=1,
                        alu1=(gen_cases.OPERAND, gen_cases.PAR), alu1_fn=0, store_src=2)
    inner = 8
    mop = [encode_defb(0, encode_pointer(0, 2, 0, 1, 3), encode_pointer(0, 2, 15, -1, 5),
                       result=(2, 2, 0, 1), par=(0, 1), inner=inner)]
    for entry in (shifted, own_a, shifted, own_b):
        mop += [gen_cases.find_delays(entry, inner), encode_run(0, 2)]
    mop += [encode_give(0xF0), encode_give(0xFF), MOP_END]
    case.mop_list(0, mop)
    case.xfer_list(0, gen_cases.batch_transfers(0, 1, 512, 0xA00))
    case.drain(16)
    case.start(mop=True, xfer=True)
    case.add_cycles(400)
    case.status(40)
    case.expect_status(mop_busy=0, xfer_busy=0, owners=0)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases of the enable mutants from a tree's "
                                                 "model and case generator.")
    parser.add_argument("--tree", default="build/lp/tree", help="tree whose model and case generator are used")
    parser.add_argument("--out", default=os.path.dirname(COMMAND), help="folder for the case files")
    args = parser.parse_args()

    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(args.tree, "model"))
    import gen_cases

    os.makedirs(args.out, exist_ok=True)
    for build in (case_one_cycle_reset, case_shifter_self_select):
        case = build(gen_cases)
        case.write(os.path.join(args.out, case.name + ".hex"), COMMAND)
    return 0


if __name__ == "__main__":
    sys.exit(main())
