include = ["signoff/home_agent.limits.toml", "signoff/home_agent.sources.toml", "signoff/home_agent.common.toml"]
design = "design.json"

[files]
synth = "build/flow/home_agent/synth.v"
def = "build/flow/home_agent/final.def"
gds = "build/flow/home_agent/final.gds"
