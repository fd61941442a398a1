# Spare cell settings of margay_pqe

# Group contents: kind, master, count and the level of the inputs. Inputs
# are tied so that two transistors in series stay off (NAND, AND and AOI
# low, NOR, OR and OAI high), which leaks least. The XOR2 is LVT because
# the kit's RVT XOR2 has an arc at FF that its SS view lacks.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R   2 lo
  buf   BUFx2_ASAP7_75t_R   1 lo
  nand2 NAND2x1_ASAP7_75t_R 2 lo
  nor2  NOR2x1_ASAP7_75t_R  2 hi
  and2  AND2x2_ASAP7_75t_R  1 lo
  or2   OR2x2_ASAP7_75t_R   1 hi
  aoi22 AOI22x1_ASAP7_75t_R 1 lo
  oai22 OAI22x1_ASAP7_75t_R 1 hi
  xor2  XOR2x1_ASAP7_75t_L  1 lo
  flop  SDFHx1_ASAP7_75t_R  1 lo
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R

# Places and clock domains of the groups, on the grid of the outline that
# scripts/spare_grid.py derives from the global placement
set spare_places flow/spare_places.txt

# Largest distance from a function cell to the nearest spare of each kind
# that it keeps: one pitch of release 2.1's grid, half a group and 2 um for
# groups moved off memories and busy tiles, kept for release 4.0's finer
# grid. The flops sit in their groups, so they keep the gates' bound.
set spare_distance 17.0
set spare_flop_distance 17.0

# The gates and ties are packed into the free sites of the row around
# their place, so the group's middle moves by up to about a cell width. The
# flop sits in the next row.
set spare_place_tolerance 2.0
set spare_flop_group_distance 6.0
