# The partition is a black box here. slang leaves its default parameters on
# the instances, which the netlist readers of the later stages refuse.
set dump [tee -q -s result.string dump t:nap_port]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:nap_port
}
