# A misspelled command

set_clock_uncertanity -setup 30 [all_clocks]
