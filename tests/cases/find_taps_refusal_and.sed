# Refusal net driven by an AND in place of its OR
s/^ OR2x2_ASAP7_75t_\([A-Z]*\) _21480_ (/ AND2x2_ASAP7_75t_\1 _21480_ (/
