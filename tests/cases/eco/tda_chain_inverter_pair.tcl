# Trial of the metal-only ECO on tda_chain: two spare inverters in series on net net4558
# Written by scripts/eco_trial_patch.tcl from tda_chain.odb. The net lies halfway between
# spare clusters 9 and 13 (213.1 um apart), and the inverters are cluster 9's.
# Before the patch: setup 6.921 ns and hold 0.280 ns through hold4562/X.

eco_net eco_trial_inverted
eco_net eco_trial_restored
eco_move_loads net4558 eco_trial_restored
eco_connect spare_9_inv_1_1 A net4558
eco_connect spare_9_inv_1_1 Y eco_trial_inverted
eco_connect spare_9_inv_1_2 A eco_trial_inverted
eco_connect spare_9_inv_1_2 Y eco_trial_restored
