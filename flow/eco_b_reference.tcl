yosys -import

# Revision A's RTL in plain gates, with the VST banks' free and release decisions kept as named nets. The
# patch finder matches these nets to the start database's by their values.
foreach lib $::env(REVB_REFERENCE_LIBS) {
  read_liberty -lib -overwrite $lib
}
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top tsu \
  --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_256x32]
read_slang {*}$slang_args {*}$::env(REVB_REFERENCE_RTL)
setattr -unset init
hierarchy -check -top tsu

yosys proc
flatten
opt_clean

# KEPT DECISIONS
foreach pattern $::env(REVB_REFERENCE_KEEP) {
  setattr -set keep 1 w:u_vst.g_bank?*?.u_bank.$pattern
}
select -list w:u_vst.g_bank?0?.u_bank.* a:keep %i

# GENERIC GATES
opt -full
wreduce
memory -nomap
memory_map
opt -full
techmap
opt -fast
dffunmap
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean
stat
write_verilog -noattr -noexpr -nohex -nodec $::env(REVB_REFERENCE)
