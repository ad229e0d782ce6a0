include = ["signoff/canceller.limits.toml", "signoff/canceller.common.toml"]
design = "design.json"

[files]
synth = "build/syn/canceller.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
