# The metal-only ECO that make eco builds from eco/: the changed top, judged against the routed top that
# it starts from, with the top's own limits, modes and corners.
include = "signoff/ssr_chip.common.toml"
# the same die, so the open items of signoff/pending apply to it as they are
name = "ssr_chip"
design = "build/eco/ssr_chip.json"
patience = 4

[files]
synth = "build/eco/ssr_chip/synth/synth.v"
def = "build/eco/ssr_chip/final.def"
gds = "build/eco/ssr_chip/final.gds"

# the kit's extra rules are left out, as the release run of a design of this size leaves them out
[decks]
extra_rules = false

[frozen]
start = "build/ssr_chip/final.def"
# base_layers holds every cell in its place, so only metal and vias may change; the supply-only top layer too
# stays as it was
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "a change after tape-out is made on the metal and via layers alone, with spare and tie cells already placed"
