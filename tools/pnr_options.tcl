# laypnr's own options on OpenROAD's commands; the stage scripts add them where the command stands

# The tree builder trades skew for timing unless -max_skew bounds it, and -max_sink_slew sets the slew it aims
# at on the register clock pins.
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]
