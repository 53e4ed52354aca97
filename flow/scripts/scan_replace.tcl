set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set scan_twin [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# DELAY LINES
# Delay-line flops shift through their own path in scan mode, so only the head of each bit
# line becomes a scan flop. A head is a delay-line flop whose D no other delay-line flop drives.
set delay_flops [dict create]
set flops {}
set other_sequential {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    lappend flops $inst
    if {[regexp {(^|[./])u_delay} [$inst getName]]} {
      dict set delay_flops [$inst getName] 1
    }
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^sg13g2_(sdf|s?lgcp)} $master]} {
    lappend other_sequential "[$inst getName] ($master)"
  }
}
if {[llength $other_sequential] > 0} {
  puts "scan_replace: [llength $other_sequential] sequential cells have no scan twin, such as [lindex $other_sequential 0]"
}

set swap {}
set plain 0
set heads 0
foreach inst $flops {
  if {[dict exists $delay_flops [$inst getName]]} {
    set driver [net_driver [[$inst findITerm D] getNet]]
    if {$driver ne "" && [dict exists $delay_flops [$driver getName]]} {
      incr plain
      continue
    }
    incr heads
  }
  lappend swap $inst
}

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_replace: no port scan_en"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SWAP
# The scan flop replaces the plain one under the same name, so that constraints on register pins
# still find it. Its SCD input is joined when the chains are stitched.
foreach inst $swap {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}
puts "scan_replace: [llength $swap] scan flops, $heads of them heading delay lines, $plain delay-line flops left plain"
