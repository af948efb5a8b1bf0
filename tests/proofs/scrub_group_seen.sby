[tasks]
proof
control

[options]
proof: mode prove
proof: depth 6
control: mode bmc
control: depth 24

[engines]
smtbmc yices

[script]
proof: read -formal lemma.v
control: read -formal lemma_control.v
prep -top ckd_scrub_sequencer

[files]
lemma.v
lemma_control.v
