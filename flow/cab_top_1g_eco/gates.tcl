# Refusal cause in spare cells

# STATUS[4] reads range_refused, loaded on a refused BASE write with
# whether the word lies above 16128. The base's own range compare, inside
# base_refused, leaves three of its terms on nets: no bit of 31 to 20 set,
# no bit of 19 to 16 set, and the product of bits 13 to 8 all set with any
# of 7 to 0. With bits 15 and 14 these give the compare in two gates.
# Each gate is a spare master, the name of its output and its pins with
# the tap or gate that each reads; "tie" keeps a pin on its cluster's tie.
# Taps name a net and polarity, as the tap finder writes them, and no
# output takes a tap's name.
set change_gates {
  {NAND4xp75 above_16 {A compare_zero_31_20,true B compare_zero_19_16,true C compare_product,complement D tie}}
  {NOR4xp75 in_range {A wdata_15,true B wdata_14,true C above_16 D tie}}
  {NOR2x1 refused_above {A base_refused,complement B in_range}}
  {AO22x1 range_next {A1 base_refused,complement A2 range_refused B1 refused_above B2 tie}}
  {NAND2x1 range_next_n {A reset,complement B range_next}}
  {SDFHx1 range_refused {D range_next_n}}
  {INVx1 range_refused_n {A range_refused}}
  {NOR2x1 status_range {A status_select,complement B range_refused_n}}
  {XOR2x1 read_status {A read_data,true B status_range}}
}

# The acknowledge register's bit 4 takes the new read data in place of the
# old, which the last gate reads. The old bit is 0 whenever STATUS is
# read, so the XOR adds the new bit.
set change_moved_loads {read_status read_data,true}
