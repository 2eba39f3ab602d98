# Expected failures of release 1.2's testbench on release 1.3's tile
#
# Each entry names a run and one FAIL message as the testbench prints it, with
# the reason below it. A run with entries must end BENCH FAIL with exactly these
# messages, and every other run must end BENCH PASS. The change alters only a
# start taken at the edge that samples axi_rst_n low, which release 1.2's
# testbench never drives, so no run is expected to fail.
