# expect: liveness property "link up, every frame acknowledged and every credit returned" violated
s/^\(  ANSWER_REPEATED_INIT *: \)true;/\1false;/
s/^\(  EVENT_LIMIT *: \)1;/\10;/
# The restart takes the origin from its own frame, so that the open finding
# restart_without_origin does not come first.
s/^\(  RESTART_TAKES_ORIGIN *: \)false;/\1true;/
