# test_mode is held at 0 by case analysis in the flow's constraints, and
# repair leaves a constant net alone, so its net to every clock gate's test
# enable kept one port driver and a 0.51 ns slew. It is released for the
# placement repair only; later stages read the constraints again.
unset_case_analysis [get_ports test_mode]
