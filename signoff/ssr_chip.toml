include = "signoff/ssr_chip.common.toml"
design = "designs/ssr_chip.json"

[files]
synth = "build/ssr_chip/synth/synth.v"
def = "build/ssr_chip/final.def"
gds = "build/ssr_chip/final.gds"
