# Read data cleared only while both port resets are high, in place of either
/^  \/\/ Read data, zero for a write$/,/^  end$/s/^    if (rrst | rrst_early) begin$/    if (rrst \& rrst_early) begin/
