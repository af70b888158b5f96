# Seven-layer stack

lassign $argv platform output
if {$platform eq "" || $output eq ""} {
  puts stderr "usage: tclsh stack.tcl PLATFORM_DIR OUTPUT_DIR"
  exit 2
}

# Remove M8, M9 and their cuts. The bump layer Pad and its cut V9 sit on M9
# alone, so they go too and the stack ends at M7. Every other line is kept
# as the kit has it, so the kit's decks and extraction rules still apply.
set removed {M8 M9 V7 V8 V9 Pad}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "stack: wrote $path"
}

proc names_removed {line} {
  global removed
  foreach layer $removed {
    if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|\$)" $line]} {
      return 1
    }
  }
  return 0
}

# Read the platform's settings
set config [read_file $platform/config.mk]
proc config_value {name} {
  global config
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
    puts stderr "stack: $name not found in the platform's config.mk"
    exit 1
  }
  return $value
}
set tech_name [file tail [regsub {\$\(PLATFORM_DIR\)/} [config_value TECH_LEF] ""]]
set tech_lef $platform/lef/$tech_name

file mkdir $output

# Drop the removed layers and every via or via rule that touches them
set kept {}
set dropped {}
set block ""
set block_lines {}
set block_layers {}
foreach line [split [read_file $tech_lef] "\n"] {
  if {$block eq ""} {
    if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)(\s|$)} $line -> kind name] && ![string match "*;*" $line]} {
      set block $name
      set block_kind $kind
      set block_lines [list $line]
      set block_layers {}
      if {$kind eq "LAYER"} {
        lappend block_layers $name
      }
      continue
    }
    lappend kept $line
    continue
  }
  lappend block_lines $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend block_layers $layer
  }
  if {[regexp "^END\\s+[string map {. \\.} $block]\\s*$" $line]} {
    set drop 0
    foreach layer $block_layers {
      if {$layer in $removed} {
        set drop 1
      }
    }
    if {$drop} {
      lappend dropped "$block_kind $block"
    } else {
      lappend kept {*}$block_lines
    }
    set block ""
  }
}
if {$block ne ""} {
  puts stderr "stack: $tech_lef ends inside $block"
  exit 1
}
puts "stack: removed [join $dropped {, }]"

# Check that no kept statement names a removed layer
set tech_text [join $kept "\n"]
foreach line $kept {
  set statement [regsub {#.*$} $line ""]
  if {[names_removed $statement]} {
    puts stderr "stack: kept line still names a removed layer: $line"
    exit 1
  }
}
foreach layer {M8 M9 V7 V8} {
  if {"LAYER $layer" ni $dropped} {
    puts stderr "stack: layer $layer was not found in $tech_lef"
    exit 1
  }
}
write_file $output/tech.lef $tech_text

# Tracks and wire RC without the removed layers
foreach script {openRoad/make_tracks.tcl setRC.tcl} {
  set lines {}
  foreach line [split [read_file $platform/$script] "\n"] {
    if {![names_removed $line]} {
      lappend lines $line
    }
  }
  write_file $output/[file tail $script] [join $lines "\n"]
}

# Global router layers, with the platform's layer range filled in
set fastroute [read_file $platform/fastroute.tcl]
foreach name [lsort -unique [regexp -all -inline {\$::env\(([A-Z_]+)\)} $fastroute]] {
  if {[string match {$::env*} $name]} {
    continue
  }
  set value [config_value $name]
  if {[names_removed $value]} {
    puts stderr "stack: $name = $value names a removed layer"
    exit 1
  }
  set fastroute [string map [list "\$::env($name)" $value] $fastroute]
}
write_file $output/fastroute.tcl $fastroute
