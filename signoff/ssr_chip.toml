include = "signoff/ssr_chip.common.toml"
design = "designs/ssr_chip.json"
# a die of about 9.7 mm2, whose decks run for hours
patience = 4

[files]
synth = "build/ssr_chip/synth/synth.v"
def = "build/ssr_chip/final.def"
gds = "build/ssr_chip/final.gds"
