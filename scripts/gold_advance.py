#!/usr/bin/env python3
"""Print the SystemVerilog terms that start the Gold sequence registers 1600 steps on.

The generator of TS 38.211 clause 5.2.1 is used with Nc = 1600:
    x1(n + 31) = x1(n + 3) ^ x1(n)
    x2(n + 31) = x2(n + 3) ^ x2(n + 2) ^ x2(n + 1) ^ x2(n)
Bit j of each register holds x(n + 1600 + j). x1 starts at 1, 0, 0, ... so its
advanced state is a constant. x2 starts at the bits of c_init, so each advanced
bit is the XOR of a fixed set of c_init bits, printed as a 31-bit mask.
"""

NC = 1600
WIDTH = 31


def advance(state, taps, steps):
    """state: list of 31 entries (int bitmask or bit); returns entries n .. n + 30 after steps."""
    seq = list(state)
    for n in range(steps):
        value = 0
        for tap in taps:
            value ^= seq[n + tap]
        seq.append(value)
    return seq[steps:steps + WIDTH]


def main():
    x1 = advance([1] + [0] * (WIDTH - 1), (0, 3), NC)
    x1_word = sum(bit << j for j, bit in enumerate(x1))
    x2 = advance([1 << j for j in range(WIDTH)], (0, 1, 2, 3), NC)

    print("  localparam logic [30:0] X1_START = 31'h%08x;" % x1_word)
    for j, mask in enumerate(x2):
        print("  assign x2_start[%d] = ^(c_init & 31'h%08x);" % (j, mask))


if __name__ == "__main__":
    main()
