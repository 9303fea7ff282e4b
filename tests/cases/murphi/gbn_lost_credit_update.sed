# expect: deadlock
s/^\(  IDLE_REFRESH *: \)true;/\1false;/
# The restart takes the origin from its own frame, so that the open finding
# restart_without_origin does not come first.
s/^\(  RESTART_TAKES_ORIGIN *: \)false;/\1true;/
