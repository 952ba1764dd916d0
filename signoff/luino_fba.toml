# luino_fba sign-off configuration; the limits come from the specification
include = ["signoff/luino_fba.limits.toml", "signoff/luino_fba_common.toml",
           "signoff/luino_fba_faults.toml"]

# The RTL and model with the bench changes applied, which make sources writes
design  = "build/src/design.json"

# the flow variant judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/luino_fba/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/luino_fba/$variant/6_final.odb"
gds   = "build/flow/results/asap7/luino_fba/$variant/6_final.gds"
