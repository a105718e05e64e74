# Violations in a detailed router report

# read_markers FILE: each violation of a router's report as {sources {x1 y1 x2 y2} text}
proc read_markers {file_name} {
  if {![file exists $file_name]} {
    return {}
  }
  set file [open $file_name]
  set report [read $file]
  close $file
  set markers {}
  set pattern {bbox = \( ?([-0-9.]+), ?([-0-9.]+) ?\) - \( ?([-0-9.]+), ?([-0-9.]+) ?\)}
  foreach text [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
    set sources {}
    if {[regexp {srcs:([^\n]*)} $text line list]} {
      foreach token [split [string trim $list] " "] {
        lappend sources [lindex [split $token :] end]
      }
    }
    set box {}
    if {[regexp $pattern $text line x1 y1 x2 y2]} {
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [ord::microns_to_dbu $value]
      }
    }
    lappend markers [list $sources $box "violation type:$text"]
  }
  return $markers
}
