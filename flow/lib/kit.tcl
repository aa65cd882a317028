# ASAP7 kit files

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t

# corner name, Liberty corner tag, temperature and supply
set kit_corners {
  ss SS 100 0.63
  tt TT 25 0.70
  ff FF 0 0.77
}

# Liberty groups and their release tags
set kit_lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# cell suffix of each threshold flavour
set kit_vt_suffix {LVT L RVT R SLVT SL}

proc kit_corner_tag {corner} {
  foreach {name tag temperature supply} $::kit_corners {
    if {$name eq $corner} { return $tag }
  }
  error "kit: unknown corner $corner"
}

proc kit_cell_libs {corner vts} {
  set tag [kit_corner_tag $corner]
  set files {}
  foreach vt $vts {
    foreach {group release} $::kit_lib_groups {
      set base $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib
      if {[file exists $base]} {
        lappend files $base
      } elseif {[file exists $base.gz]} {
        lappend files $base.gz
      } else {
        error "kit: no Liberty for $group $vt $tag"
      }
    }
  }
  return $files
}

proc kit_cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    set suffix [dict get $::kit_vt_suffix $vt]
    lappend files $::kit_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  return $files
}

# SRAM macros have a single typical view, used at every corner
proc kit_macro_lib {master} { return $::kit_lib_dir/$master.lib }
proc kit_macro_lef {master} { return $::kit_dir/lef/$master.lef }

proc kit_cell {name vt} { return ${name}_ASAP7_75t_[dict get $::kit_vt_suffix $vt] }
