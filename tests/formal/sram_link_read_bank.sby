[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth 12

[engines]
smtbmc yices

[script]
read -formal fakeram7_256x32.sv sram_link_read_bank.sv
prep -top miter
memory -nomap

[files]
../../models/fakeram7_256x32.sv
sram_link_read_bank.sv
