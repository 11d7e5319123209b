# Result valid register of the slice with its data input left open
/\\u_collect\.res_valid\$_[A-Z0-9_]* /,/;$/s/\.D([^)]*)/.D()/
