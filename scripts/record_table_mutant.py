#!/usr/bin/env python3
"""Write the record table with the clock of its first SRAM inverted.

This is the mutant that survives the top-level bench (an inverted clock at
pin clk of u_control.u_record_table.g_macro[0].u_sram.u_macro). The unit
bench of the record table must fail on the file written here. The script
fails if the instance it changes is not found exactly once.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
old = "trm_sram_256x32 u_sram (\n            .clk(clk),"
new = "trm_sram_256x32 u_sram (\n            .clk(index == 0 ? ~clk : clk),"
if text.count(old) != 1:
    sys.exit(f"record_table_mutant: the SRAM's clock connection is not found once in {source}")
open(target, "w").write(text.replace(old, new))
print(f"record_table_mutant: {target} clocks SRAM 0 of the record table on the falling edge")
