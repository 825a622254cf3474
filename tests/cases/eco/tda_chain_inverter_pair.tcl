# Trial of the metal-only ECO on tda_chain: two spare inverters in series on net _00080_
# Written by scripts/eco_trial_patch.tcl from tda_chain.odb. The net lies halfway between
# spare clusters 9 and 13 (213.1 um apart), and the inverters are cluster 9's.
# Before the patch: setup 3.706 ns and hold 0.331 ns through _22034_/Y.

eco_net eco_trial_inverted
eco_net eco_trial_restored
eco_move_loads _00080_ eco_trial_restored
eco_connect spare_9_inv_1_1 A _00080_
eco_connect spare_9_inv_1_1 Y eco_trial_inverted
eco_connect spare_9_inv_1_2 A eco_trial_inverted
eco_connect spare_9_inv_1_2 Y eco_trial_restored
