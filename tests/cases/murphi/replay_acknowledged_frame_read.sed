# expect: beat read from a page that the peer no longer holds
s/^\(  READ_HOLDS_PAGE *: \)true;/\1false;/
