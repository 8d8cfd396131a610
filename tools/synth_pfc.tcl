# Synthesis settings of the pfc revision alone. The longer search of high effort recovers cell area at
# the same clock (run record A2); the base keeps the settings of its RTL freeze.
set synth_options {-effort high}
