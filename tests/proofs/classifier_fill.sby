[tasks]
proof
control

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
proof: read -formal lemma.v
control: read -formal lemma_control.v
prep -top ckd_classifier

[files]
lemma.v
lemma_control.v
