# Trial of the metal-only ECO on tda_chain: two spare inverters in series on net _13367_
# Written by scripts/eco_trial_patch.tcl from tda_chain.odb. The net lies halfway between
# spare clusters 8 and 12 (210.7 um apart), and the inverters are cluster 8's.
# Before the patch: setup 2.047 ns and hold 0.517 ns through _18580_/X.

eco_net eco_trial_inverted
eco_net eco_trial_restored
eco_move_loads _13367_ eco_trial_restored
eco_connect spare_8_inv_1_1 A _13367_
eco_connect spare_8_inv_1_1 Y eco_trial_inverted
eco_connect spare_8_inv_1_2 A eco_trial_inverted
eco_connect spare_8_inv_1_2 Y eco_trial_restored
