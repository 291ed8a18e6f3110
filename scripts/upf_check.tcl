# Power intent check: read_upf on the top's database, then the clamps against the netlist

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "UPF CHECK FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Design
set upf_file [need_env UPF_FILE]
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set design $::env(CHECK_DB)
  if {![file exists $design]} {
    puts "UPF CHECK FAIL: no database $design"
    exit 1
  }
  read_db $design
} else {
  set design [need_env CHECK_NETLIST]
  set site_lef [need_env SITE_LEF]
  foreach file [list $design $site_lef] {
    if {![file exists $file]} {
      puts "UPF CHECK FAIL: no file $file"
      exit 1
    }
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $site_lef
  read_verilog $design
  link_design donghae_seq
}
set block [ord::get_db_block]
puts "design $design"
puts "power intent $upf_file"

# Options of one UPF command, each key once unless listed as repeatable. An unknown key is an error, so a
# misspelt option is never taken as read.
proc upf_options {command arguments keys {repeated {}} {flags {}}} {
  set options [dict create]
  set names {}
  while {[llength $arguments] > 0} {
    set word [lindex $arguments 0]
    set arguments [lrange $arguments 1 end]
    if {[string index $word 0] ne "-"} {
      lappend names $word
    } elseif {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $keys || $word in $repeated} {
      if {[llength $arguments] == 0} {
        error "$command: $word has no value"
      }
      if {$word in $repeated} {
        dict lappend options $word [lindex $arguments 0]
      } elseif {[dict exists $options $word]} {
        error "$command: $word given twice"
      } else {
        dict set options $word [lindex $arguments 0]
      }
      set arguments [lrange $arguments 1 end]
    } else {
      error "$command: unknown option $word"
    }
  }
  if {[llength $names] != 1} {
    error "$command: one name expected, got {$names}"
  }
  return [list [lindex $names 0] $options]
}

# UPF commands that OpenROAD does not read
# They are checked against the standard's options and against what the file declared before, and recorded
# for the checks below.
set supply_ports [dict create]
set supply_nets [dict create]
set port_states [dict create]
set domain_supplies [dict create]
set psts [dict create]
set pst_states [dict create]
set clamp_instances {}

proc upf_version {version} {
  if {$version ni {2.0 2.1}} {
    error "upf_version: $version is not a UPF 2.x version"
  }
}

proc create_supply_port {args} {
  lassign [upf_options create_supply_port $args {-direction -domain}] name options
  if {[dict exists $::supply_ports $name]} {
    error "create_supply_port: $name declared twice"
  }
  if {[dict exists $options -direction] && [dict get $options -direction] ni {in out inout}} {
    error "create_supply_port: direction [dict get $options -direction]"
  }
  dict set ::supply_ports $name {}
}

proc create_supply_net {args} {
  lassign [upf_options create_supply_net $args {-domain} {} {-reuse -resolve}] name options
  if {[dict exists $::supply_nets $name]} {
    error "create_supply_net: $name declared twice"
  }
  dict set ::supply_nets $name {}
}

proc connect_supply_net {args} {
  lassign [upf_options connect_supply_net $args {-ports}] name options
  if {![dict exists $::supply_nets $name]} {
    error "connect_supply_net: no supply net $name"
  }
  foreach port [dict get $options -ports] {
    if {![dict exists $::supply_ports $port]} {
      error "connect_supply_net: no supply port $port"
    }
    dict set ::supply_ports $port $name
  }
}

proc set_domain_supply_net {args} {
  lassign [upf_options set_domain_supply_net $args {-primary_power_net -primary_ground_net}] domain options
  if {[$::block findPowerDomain $domain] eq "NULL"} {
    error "set_domain_supply_net: no power domain $domain"
  }
  foreach key {-primary_power_net -primary_ground_net} {
    if {![dict exists $options $key]} {
      error "set_domain_supply_net: $domain has no $key"
    }
    if {![dict exists $::supply_nets [dict get $options $key]]} {
      error "set_domain_supply_net: no supply net [dict get $options $key]"
    }
  }
  dict set ::domain_supplies $domain [list [dict get $options -primary_power_net] [dict get $options -primary_ground_net]]
}

proc add_port_state {args} {
  lassign [upf_options add_port_state $args {} {-state}] port options
  if {![dict exists $::supply_ports $port]} {
    error "add_port_state: no supply port $port"
  }
  foreach state [dict get $options -state] {
    lassign $state state_name value
    if {[llength $state] != 2 || !([string is double -strict $value] || $value eq "off")} {
      error "add_port_state: state {$state} of $port"
    }
    dict set ::port_states $port $state_name $value
  }
}

proc create_pst {args} {
  lassign [upf_options create_pst $args {-supplies}] name options
  foreach supply [dict get $options -supplies] {
    if {![dict exists $::port_states $supply]} {
      error "create_pst: $supply has no states"
    }
  }
  dict set ::psts $name [dict get $options -supplies]
}

proc add_pst_state {args} {
  lassign [upf_options add_pst_state $args {-pst -state}] name options
  set pst [dict get $options -pst]
  if {![dict exists $::psts $pst]} {
    error "add_pst_state: no table $pst"
  }
  set supplies [dict get $::psts $pst]
  set states [dict get $options -state]
  if {[llength $states] != [llength $supplies]} {
    error "add_pst_state: $name gives [llength $states] states for [llength $supplies] supplies"
  }
  foreach supply $supplies state $states {
    if {![dict exists $::port_states $supply $state]} {
      error "add_pst_state: $supply has no state $state"
    }
    dict set ::pst_states $name $supply [dict get $::port_states $supply $state]
  }
}

# OpenROAD reads set_isolation without -elements and -instance, which give the ports of a strategy and its
# existing clamp cells. Both are taken off and recorded here, and the rest goes to OpenROAD.
set strategy_elements [dict create]
rename set_isolation openroad_set_isolation
proc set_isolation {name args} {
  foreach option {-elements -instance} {
    set index [lsearch -exact $args $option]
    if {$index < 0} {
      continue
    }
    set value [lindex $args [expr {$index + 1}]]
    set args [lreplace $args $index [expr {$index + 1}]]
    if {$option eq "-elements"} {
      dict set ::strategy_elements $name $value
    } else {
      foreach pair $value {
        lappend ::clamp_instances [list {*}$pair $name]
      }
    }
  }
  openroad_set_isolation $name {*}$args
}

# Power intent
if {![file exists $upf_file]} {
  puts "UPF CHECK FAIL: no file $upf_file"
  exit 1
}
if {[catch {read_upf -file $upf_file} message]} {
  puts "UPF CHECK FAIL: read_upf: $message"
  exit 1
}
puts "read_upf read the file without error"

# Domains
set site_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seq_site"} {
    lappend site_instances [$inst getName]
  }
}
set site_instances [lsort $site_instances]
set switched_domains {}
foreach domain [$block getPowerDomains] {
  set name [$domain getName]
  set elements [lsort [$domain getElements]]
  puts [format "domain %-8s elements {%s}" $name $elements]
  if {![dict exists $domain_supplies $name]} {
    fail "domain $name has no supply nets"
    continue
  }
  set power [lindex [dict get $domain_supplies $name] 0]
  set port ""
  dict for {supply_port net} $supply_ports {
    if {$net eq $power} {
      set port $supply_port
    }
  }
  if {$port eq "" || ![dict exists $port_states $port]} {
    fail "domain $name: supply $power has no port states"
    continue
  }
  set off [expr {"off" in [dict values [dict get $port_states $port]]}]
  if {$elements eq {.}} {
    if {$off} {
      fail "the top domain $name can be switched off"
    }
  } else {
    if {$elements ne $site_instances} {
      fail "domain $name holds {$elements}, the partitions are {$site_instances}"
    }
    if {$off} {
      lappend switched_domains $name
    }
    foreach element $elements {
      if {[$block findInst $element] eq "NULL"} {
        fail "domain $name: no instance $element"
      }
    }
  }
}
if {$switched_domains eq {}} {
  fail "no domain has a supply that can be off"
}

# Supply states: every switched supply must be off in some state while VDD is on
foreach port [dict keys $port_states] {
  if {"off" ni [dict values [dict get $port_states $port]]} {
    continue
  }
  set found 0
  dict for {state values} $pst_states {
    if {[dict exists $values $port] && [dict get $values $port] eq "off" && [dict get $values VDD] ne "off"} {
      set found 1
    }
  }
  if {!$found} {
    fail "no power state has $port off with VDD on"
  }
}

# Isolation strategies
set clamp_cells [dict create]
foreach isolation [$block getIsolations] {
  set domain [[$isolation getPowerDomain] getName]
  set clamp [$isolation getClampValue]
  puts [format "isolation %s: domain %s, %s, clamp %s, signal %s sense %s, location %s" [$isolation getName] \
    $domain [$isolation getAppliesTo] $clamp [$isolation getIsolationSignal] [$isolation getIsolationSense] \
    [$isolation getLocation]]
  if {$domain ni $switched_domains} {
    continue
  }
  if {[$isolation getAppliesTo] ne "outputs" || [$isolation getLocation] ne "parent"} {
    fail "isolation [$isolation getName] is not on the outputs in the parent"
  }
  if {[$isolation getIsolationSignal] eq "" || [$isolation getIsolationSense] ne "high"} {
    fail "isolation [$isolation getName] has no enable, or not active high"
  }
  foreach master [$isolation getIsolationCells] {
    dict set clamp_cells [$isolation getName] [$master getName] $clamp
  }
}
if {[dict size $clamp_cells] == 0} {
  fail "no clamp cell is named for the switched domain"
}

# Clamp instances against the netlist
# A flat netlist keeps the hierarchy in escaped instance names (u_clamp_site0\/g_bit\[0\].u_and), which are
# compared here without their escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# The strategy of a port is the one whose elements hold it, else the one of the whole domain.
proc strategy_of {port} {
  dict for {strategy elements} $::strategy_elements {
    foreach element $elements {
      if {$port eq $element || [string first "$element\[" $port] == 0} {
        return $strategy
      }
    }
  }
  return ""
}

set clamp_names [dict create]
set clamp_strategies [dict create]
foreach pair $clamp_instances {
  lassign $pair name port strategy
  set inst [expr {[dict exists $instances $name] ? [dict get $instances $name] : "NULL"}]
  set site [$block findInst [file dirname $port]]
  if {$inst eq "NULL" || $site eq "NULL"} {
    fail "clamp $name or port $port is not in the netlist"
    continue
  }
  set site_pin [$site findITerm [file tail $port]]
  set master [[$inst getMaster] getName]
  if {$site_pin eq "NULL" || [$site_pin getNet] eq "NULL"} {
    fail "port $port is not connected"
    continue
  }
  set expected [strategy_of $port]
  if {$expected ne "" && $expected ne $strategy} {
    fail "clamp $name of $port is listed under $strategy, the port belongs to $expected"
  }
  if {$expected eq "" && [dict exists $strategy_elements $strategy]} {
    fail "clamp $name of $port is listed under $strategy, which does not hold the port"
  }
  if {![dict exists $clamp_cells $strategy $master]} {
    fail "clamp $name is a $master, not a cell of $strategy"
    continue
  }
  set clamp_value [dict get $clamp_cells $strategy $master]
  if {($clamp_value eq "0" && ![string match sg13g2_and2_* $master]) || \
      ($clamp_value eq "1" && ![string match sg13g2_or2_* $master])} {
    fail "clamp $name is a $master, which cannot hold $clamp_value"
  }
  # Timing repair may swap the two inputs of an AND or OR, so the port may be on either.
  if {[[$inst findITerm A] getNet] ne [$site_pin getNet] && [[$inst findITerm B] getNet] ne [$site_pin getNet]} {
    fail "clamp $name does not take $port"
  }
  dict set clamp_names $name $port
  dict set clamp_strategies $name $strategy
}

# Clamp enables
# Synthesis merges each enable into the gate that drives the clamps, so the nets are not found by name. Every
# enable is followed back through buffers instead, and the clamps of one strategy must meet at one driver.
set enable_counts [dict create]
dict for {name port} $clamp_names {
  set inst [dict get $instances $name]
  set site_net [[[$block findInst [file dirname $port]] findITerm [file tail $port]] getNet]
  set enable [$inst findITerm B]
  if {[$enable getNet] eq $site_net} {
    set enable [$inst findITerm A]
  }
  set driver [[$enable getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    fail "clamp $name has no enable driver"
    continue
  }
  dict incr enable_counts [list [dict get $clamp_strategies $name] [string map {\\ {}} [[$driver getInst] getName]]]
}
set roots [dict create]
dict for {key count} $enable_counts {
  lassign $key strategy root
  puts "strategy $strategy: $count clamps enabled from $root"
  dict lappend roots $strategy $root
}
dict for {strategy drivers} $roots {
  if {[llength $drivers] != 1} {
    fail "the clamps of $strategy have [llength $drivers] enable drivers, one expected"
  }
}

# Every site output reaches the top only through its clamp.
set outputs 0
set diodes_on_outputs 0
foreach site_name $site_instances {
  set site [$block findInst $site_name]
  foreach pin [$site getITerms] {
    if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} {
      continue
    }
    incr outputs
    set port "$site_name/[[$pin getMTerm] getName]"
    set net [$pin getNet]
    foreach bterm [$net getBTerms] {
      fail "$port reaches the top port [$bterm getName] unclamped"
    }
    set clamped 0
    foreach load [$net getITerms] {
      if {$load eq $pin} {
        continue
      }
      set name [string map {\\ {}} [[$load getInst] getName]]
      if {[dict exists $clamp_names $name] && [dict get $clamp_names $name] eq $port} {
        incr clamped
      } elseif {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        # An antenna diode beside the load drives nothing, so it cannot carry an unknown value on.
        incr diodes_on_outputs
      } else {
        fail "$port drives $name/[[$load getMTerm] getName], which is not its clamp"
      }
    }
    if {$clamped != 1} {
      fail "$port has $clamped clamps"
    }
  }
}
puts "site outputs $outputs, clamp instances [dict size $clamp_names], antenna diodes on site outputs $diodes_on_outputs"
if {$outputs == 0} {
  fail "no site output is connected"
}

# Record of what OpenROAD read
if {[info exists ::env(UPF_OUT)] && $::env(UPF_OUT) ne ""} {
  write_upf $::env(UPF_OUT)
}

if {[llength $failures] > 0} {
  puts "UPF CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "UPF CHECK PASS"
