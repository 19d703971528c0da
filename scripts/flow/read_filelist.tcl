#!/usr/bin/env tclsh
# Read a Verilog file list

proc fail {message} {
    puts stderr "read_filelist: $message"
    exit 1
}

# Take a relative path from the repository root, else from the list's own folder.
proc resolve {path list_dir} {
    if {[file pathtype $path] eq "absolute"} {
        set found $path
    } elseif {[file exists $path]} {
        set found [file normalize $path]
    } else {
        set found [file normalize [file join $list_dir $path]]
    }
    if {![file exists $found]} { fail "$path (named in a list in $list_dir) does not exist" }
    return $found
}

proc read_list {list_file} {
    global sources incdirs defines
    if {![file readable $list_file]} { fail "file list $list_file is missing: the RTL has not landed yet" }
    set list_dir [file dirname [file normalize $list_file]]
    set handle [open $list_file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        regsub {//.*$} $line {} line
        regsub {^\s*#.*$} $line {} line
        foreach word [regexp -all -inline {\S+} $line] {
            if {[string first \$ $word] >= 0} {
                fail "$list_file:$number: $word names a variable, which is not expanded"
            } elseif {[info exists next_list]} {
                read_list [resolve $word $list_dir]
                unset next_list
            } elseif {$word in {-f -F}} {
                set next_list 1
            } elseif {[regexp {^\+incdir\+(.+)$} $word -> dirs]} {
                foreach dir [split $dirs +] { if {$dir ne ""} { lappend incdirs [resolve $dir $list_dir] } }
            } elseif {[regexp {^\+define\+(.+)$} $word -> names]} {
                foreach name [split $names +] { if {$name ne ""} { lappend defines "-D$name" } }
            } elseif {[string match {[-+]*} $word]} {
                fail "$list_file:$number: option $word is not understood"
            } elseif {[regexp {\.(sv|v|svh|vh)$} $word]} {
                lappend sources [resolve $word $list_dir]
            } else {
                fail "$list_file:$number: $word is neither a Verilog source nor an option"
            }
        }
    }
    close $handle
    if {[info exists next_list]} { fail "$list_file: -f at the end names no list" }
}

lassign $argv kind list_file
if {[llength $argv] != 2 || $kind ni {files incdirs defines}} { fail "usage: read_filelist.tcl files|incdirs|defines LIST.f" }

set sources {}
set incdirs {}
set defines {}
read_list $list_file
if {![llength $sources]} { fail "$list_file names no source file" }

switch $kind {
    files { puts [join $sources \n] }
    incdirs { puts [join [lsort -unique $incdirs] \n] }
    defines { puts [join $defines \n] }
}
