# a change that shows at the ports: entry 27 stores the inverse of its valid
s/^\(\s*\)entry_valid\[index\] <= accepted;/\1entry_valid[index] <= (index == 27) ? !accepted : accepted;/
