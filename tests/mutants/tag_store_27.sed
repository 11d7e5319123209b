# seed 2, mutant 3: entry 27 of the tag store toggles while it holds
s/^\(\s*\)entry_valid\[index\] <= accepted;/&\n\1end else if (index == 27) begin\n\1  entry_valid[index] <= !entry_valid[index];/
