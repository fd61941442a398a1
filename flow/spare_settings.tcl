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

# Grid of groups, and the largest distance from a function cell to the
# nearest spare of each kind that it keeps: one pitch, half a group and
# 2 um for groups moved off memories and busy tiles. Spare flops follow the
# registers of ungated leaves with slack to spare, which lie further apart.
set spare_pitch 12.0
set spare_distance 17.0
set spare_flop_distance 60.0

# Places of the groups: release 2.1's 84, so that the spare map from which
# metal fixes are planned stays the same across base-layer revisions. With
# no file, the groups follow the grid below.
set spare_places flow/spare_places.txt

# Tiles of the placement's congestion map above this share of their tracks
# take no group
set spare_busy_limit 0.6

# Registers around a group that decide its clock domain
set spare_domain_neighbours 20

# Spare flops on one clock leaf at most; the setup floor that a leaf's
# registers keep and the setup slack that each flop costs them; the hold
# slack that the leaf's registers must have; and the margin and delay step
# that give its room, in ps. Three flops moved a leaf by 4.35 ps and a path
# launched from it by 7.1 ps on the flow's extraction, 2.4 ps a flop. The
# floor is the Vt recovery's 15 ps, so that the spare stage leaves the
# recovered timing as it was. A flat bar of 20 ps gave the bottom left
# corner no spare flop within 60 um once the recovery spent most paths down
# to 15 ps, and a flat bar of 10 ps took the worst setup from 15.2 to
# 9.1 ps.
set spare_flops_per_leaf 3
set spare_leaf_setup_slack 15
set spare_flop_setup_step 2.4
set spare_leaf_hold_slack 10
set spare_leaf_arrival_margin 0.5
set spare_flop_arrival_step 1.4

# Clock figures that the stage may move, in ps
set spare_clock_tolerance 1.0

