# expect: acknowledgment outside the unacknowledged range
s/^\(  SETTLED_QUIET *: \)true;/\1false;/
