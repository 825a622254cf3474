# Trial of the metal-only ECO on tarn_tda: two spare inverters in series on net _00422_
# Written by scripts/eco_trial_patch.tcl from tarn_tda.odb. The net lies halfway between
# spare clusters 13 and 15 (188.2 um apart), and the inverters are cluster 13's.
# Before the patch: setup 2.137 ns and hold 0.508 ns through _13832_/Y.

eco_net eco_trial_inverted
eco_net eco_trial_restored
eco_move_loads _00422_ eco_trial_restored
eco_connect spare_13_inv_1_1 A _00422_
eco_connect spare_13_inv_1_1 Y eco_trial_inverted
eco_connect spare_13_inv_4_1 A eco_trial_inverted
eco_connect spare_13_inv_4_1 Y eco_trial_restored
