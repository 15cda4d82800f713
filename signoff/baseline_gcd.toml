# ==============================================================================
# baseline_gcd.toml - the sign-off decks on a stock block of the installed flow
# ==============================================================================

# The OpenROAD flow scripts' own ASAP7 gcd, built by their stock settings
# (make deck-baseline), is run through sign-off's DRC and LVS alone, so that
# the rule classes that the kit's stock cells and flow already break are on
# record. Nothing of this design is signed off.
kind   = "block"
kit    = "asap7"
design = "designs/baseline_gcd.json"

[files]
synth = "build/baseline/gcd/results/asap7/gcd/base/1_2_yosys.v"
def   = "build/baseline/gcd/results/asap7/gcd/base/6_final.def"
gds   = "build/baseline/gcd/results/asap7/gcd/base/6_final.gds"
