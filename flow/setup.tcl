# Run-time platform copy

set platform_dir [lindex $argv 0]
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set withdrawn fakeregfile_128x64

# Copy the installed platform
puts "setup: copying $kit_dir to $platform_dir"
file delete -force $platform_dir
file mkdir [file dirname $platform_dir]
file copy $kit_dir $platform_dir

# Remove the withdrawn macro's views
foreach view [glob -nocomplain -directory $platform_dir */$withdrawn.* */*/$withdrawn.*] {
    puts "setup: removing [file tail [file dirname $view]]/[file tail $view]"
    file delete $view
}

# Fail on any view that still names it
proc text_of {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}
set remaining {}
foreach path [exec find $platform_dir -type f ( -name *.lef -o -name *.lib -o -name *.lib.gz -o -name *.v -o -name *.sv -o -name *.cfg ) -print] {
    if {[string first $withdrawn [text_of $path]] >= 0} { lappend remaining $path }
}
if {[llength $remaining]} {
    puts stderr "setup: $withdrawn is still named in: $remaining"
    exit 1
}
puts "setup: $withdrawn removed, no view names it"
