[tasks]
prove
bad

[options]
mode prove
prove: depth 2
bad: depth 3
bad: expect fail

[engines]
smtbmc yices

[script]
read_slang --top counter_hold_check tdi_pkg.sv sync_bit.sv sequencer.sv counter_hold_check.sv
select -assert-count 19 t:$check
prep -top counter_hold_check

[files]
eco/formal/counter_hold_check.sv
$COUNTER_HOLD_SOURCES/tdi_pkg.sv
$COUNTER_HOLD_SOURCES/sync_bit.sv
$COUNTER_HOLD_SOURCES/sequencer.sv
