# Expected failures of release 1.1's testbench on the ECO tile
#
# Each entry names a run and one FAIL message as the testbench prints it, with
# the reason below it. A run with entries must end BENCH FAIL with exactly these
# messages, and every other run must end BENCH PASS.

regs: CTRL reads 00000006, unlisted bits set
    CTRL bit 2 is now ERR_IRQ_EN. The write of FFFFFFFE sets it, and release
    1.1's testbench lists bits 1:0 of CTRL alone.

regs: unused bits: CTRL reads 00000006, expected 00000002 under mask ffffffff
    The same read, against release 1.1's value, in which bit 2 stayed 0.
