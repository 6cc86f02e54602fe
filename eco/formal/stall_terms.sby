[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 12
bad: mode prove
bad: depth 12
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
prove: read -formal -sv clock_gate.sv wcp_ingress.sv
cover: read -formal -sv clock_gate.sv wcp_ingress.sv
bad: read -formal -sv -DBAD_PROPERTY clock_gate.sv wcp_ingress.sv
prep -flatten -top wcp_ingress

[files]
clock_gate.sv
wcp_ingress.sv
