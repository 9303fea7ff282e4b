# expect: beat read from a page that the peer no longer holds
s/^\(  FLUSH_WAITS_FOR_FRAMER *: \)true;/\1false;/
