# expect: deadlock
s/^\(  IDLE_REFRESH *: \)true;/\1false;/
