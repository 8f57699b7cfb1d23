# Refusal net driven by an AND in place of its OR
s/^ OR3x1_ASAP7_75t_\([A-Z]*\) _21141_ (/ AND3x1_ASAP7_75t_\1 _21141_ (/
