-- Tag table message model

const
  TAG_COUNT: 2;
  MAX_UNITS: 3;

type
  tag_t: 0 .. TAG_COUNT - 1;
  side_t: enum { HOST, DEVICE };
  requester_t: enum { HOST_ID, DEVICE_ID, OTHER_ID };
  kind_t: enum { REQUEST, COMPLETION };
  status_t: enum { SUCCESSFUL, UNSUCCESSFUL };
  units_t: 0 .. MAX_UNITS;
  count_t: 0 .. MAX_UNITS;

  -- Event record fields that the pairing decides
  verdict_t: record
    mismatch: boolean;
    duplicate: boolean;
    unexpected: boolean;
    byte_count_error: boolean;
    paired: boolean;
    ends: boolean;
    remaining: units_t;
    completions: count_t;
  end;

  -- One header on the merged stream
  message_t: record
    full: boolean;
    kind: kind_t;
    requester: requester_t;
    tag: tag_t;
    byte_count: units_t;
    payload: units_t;
    status: status_t;
    expected: verdict_t;
  end;

  -- Tag table entry as the block keeps it
  entry_t: record
    outstanding: boolean;
    remaining: units_t;
    completions: count_t;
  end;

  -- Request as its requester sees it
  request_t: record
    live: boolean;
    requested: units_t;
    delivered: units_t;
    completions: count_t;
  end;

var
  link: message_t;
  table: array [side_t] of array [tag_t] of entry_t;
  requests: array [side_t] of array [tag_t] of request_t;

function side_of(requester: requester_t): side_t;
begin
  if requester = DEVICE_ID then
    return DEVICE;
  end;
  return HOST;
end;

function no_verdict(): verdict_t;
var
  verdict: verdict_t;
begin
  verdict.mismatch := false;
  verdict.duplicate := false;
  verdict.unexpected := false;
  verdict.byte_count_error := false;
  verdict.paired := false;
  verdict.ends := false;
  undefine verdict.remaining;
  undefine verdict.completions;
  return verdict;
end;

-- Protocol truth: the requester's own bookkeeping
procedure send(kind: kind_t; requester: requester_t; tag: tag_t;
               byte_count: units_t; payload: units_t; status: status_t);
var
  verdict: verdict_t;
  left: units_t;
begin
  verdict := no_verdict();

  if requester = OTHER_ID then
    verdict.mismatch := true;
  else
    alias request: requests[side_of(requester)][tag] do

      if kind = REQUEST then
        -- Reusing a live tag abandons the older request
        verdict.duplicate := request.live;
        request.live := true;
        request.requested := byte_count;
        request.delivered := 0;
        request.completions := 0;
        verdict.remaining := byte_count;
        verdict.completions := 0;

      elsif !request.live then
        verdict.unexpected := true;

      else
        left := request.requested - request.delivered;
        verdict.paired := true;
        verdict.byte_count_error := status = SUCCESSFUL & byte_count != left;
        request.completions := request.completions + 1;
        verdict.completions := request.completions;
        if payload >= left then
          request.delivered := request.requested;
        else
          request.delivered := request.delivered + payload;
        end;
        verdict.ends := status = UNSUCCESSFUL | payload = 0
                        | request.delivered = request.requested;
        if verdict.ends then
          undefine request;
          request.live := false;
        else
          verdict.remaining := request.requested - request.delivered;
        end;
      end;

    end;
  end;

  link.full := true;
  link.kind := kind;
  link.requester := requester;
  link.tag := tag;
  link.byte_count := byte_count;
  link.payload := payload;
  link.status := status;
  link.expected := verdict;
end;

function same_verdict(block: verdict_t; truth: verdict_t): boolean;
begin
  if block.mismatch != truth.mismatch
     | block.duplicate != truth.duplicate
     | block.unexpected != truth.unexpected
     | block.byte_count_error != truth.byte_count_error
     | block.paired != truth.paired
     | block.ends != truth.ends then
    return false;
  end;
  if isundefined(truth.completions) != isundefined(block.completions)
     | isundefined(truth.remaining) != isundefined(block.remaining) then
    return false;
  end;
  if !isundefined(truth.completions) & block.completions != truth.completions then
    return false;
  end;
  return isundefined(truth.remaining) | block.remaining = truth.remaining;
end;

procedure deliver(verdict: verdict_t);
begin
  assert same_verdict(verdict, link.expected) "event record differs from the protocol truth";
  undefine link;
  link.full := false;
end;

-- Entry addressed by the header on the link
function addressed_outstanding(): boolean;
begin
  return table[side_of(link.requester)][link.tag].outstanding;
end;

function addressed_remaining(): units_t;
begin
  return table[side_of(link.requester)][link.tag].remaining;
end;

-- Block reactions, one guard for each class of header and entry state
function takes_mismatch(): boolean;
begin
  return link.full & link.requester = OTHER_ID;
end;

function takes_request(): boolean;
begin
  return link.full & link.requester != OTHER_ID & link.kind = REQUEST
         & !addressed_outstanding();
end;

function takes_duplicate(): boolean;
begin
  return link.full & link.requester != OTHER_ID & link.kind = REQUEST
         & addressed_outstanding();
end;

function takes_unexpected(): boolean;
begin
  return link.full & link.requester != OTHER_ID & link.kind = COMPLETION
         & !addressed_outstanding();
end;

function takes_split(): boolean;
begin
  return link.full & link.requester != OTHER_ID & link.kind = COMPLETION
         & addressed_outstanding() & link.status = SUCCESSFUL & link.payload > 0
         & link.payload < addressed_remaining();
end;

function takes_last(): boolean;
begin
  return link.full & link.requester != OTHER_ID & link.kind = COMPLETION
         & addressed_outstanding() & link.status = SUCCESSFUL & link.payload > 0
         & link.payload >= addressed_remaining();
end;

function takes_no_data(): boolean;
begin
  return link.full & link.requester != OTHER_ID & link.kind = COMPLETION
         & addressed_outstanding() & link.status = SUCCESSFUL & link.payload = 0;
end;

function takes_unsuccessful(): boolean;
begin
  return link.full & link.requester != OTHER_ID & link.kind = COMPLETION
         & addressed_outstanding() & link.status = UNSUCCESSFUL;
end;

function handler_count(): 0 .. 8;
var
  count: 0 .. 8;
begin
  count := 0;
  if takes_mismatch() then count := count + 1; end;
  if takes_request() then count := count + 1; end;
  if takes_duplicate() then count := count + 1; end;
  if takes_unexpected() then count := count + 1; end;
  if takes_split() then count := count + 1; end;
  if takes_last() then count := count + 1; end;
  if takes_no_data() then count := count + 1; end;
  if takes_unsuccessful() then count := count + 1; end;
  return count;
end;

startstate "after clear walk"
begin
  undefine link;
  link.full := false;
  for side: side_t do
    for tag: tag_t do
      undefine table[side][tag];
      table[side][tag].outstanding := false;
      undefine requests[side][tag];
      requests[side][tag].live := false;
    end;
  end;
end;

-- Headers on the link

ruleset requester: requester_t; tag: tag_t; units: 1 .. MAX_UNITS do
  rule "header: request"
    !link.full & (requester != OTHER_ID | units = 1)
  ==>
  begin
    send(REQUEST, requester, tag, units, 0, SUCCESSFUL);
  end;
end;

ruleset requester: requester_t; tag: tag_t; payload: 1 .. MAX_UNITS; byte_count: 1 .. MAX_UNITS do
  rule "header: completion with data"
    !link.full & (requester != OTHER_ID | (payload = 1 & byte_count = 1))
  ==>
  begin
    send(COMPLETION, requester, tag, byte_count, payload, SUCCESSFUL);
  end;
end;

ruleset requester: requester_t; tag: tag_t; byte_count: 1 .. MAX_UNITS do
  rule "header: completion without data"
    !link.full & (requester != OTHER_ID | byte_count = 1)
  ==>
  begin
    send(COMPLETION, requester, tag, byte_count, 0, SUCCESSFUL);
  end;
end;

ruleset requester: requester_t; tag: tag_t do
  rule "header: unsuccessful completion"
    !link.full
  ==>
  begin
    send(COMPLETION, requester, tag, 0, 0, UNSUCCESSFUL);
  end;
end;

-- Tag table

rule "table: requester mismatch"
  takes_mismatch()
==>
var
  verdict: verdict_t;
begin
  verdict := no_verdict();
  verdict.mismatch := true;
  deliver(verdict);
end;

rule "table: request on idle entry"
  takes_request()
==>
var
  verdict: verdict_t;
begin
  alias entry: table[side_of(link.requester)][link.tag] do
    entry.outstanding := true;
    entry.remaining := link.byte_count;
    entry.completions := 0;
    verdict := no_verdict();
    verdict.remaining := entry.remaining;
    verdict.completions := 0;
  end;
  deliver(verdict);
end;

rule "table: request on outstanding entry"
  takes_duplicate()
==>
var
  verdict: verdict_t;
begin
  alias entry: table[side_of(link.requester)][link.tag] do
    entry.outstanding := true;
    entry.remaining := link.byte_count;
    entry.completions := 0;
    verdict := no_verdict();
    verdict.duplicate := true;
    verdict.remaining := entry.remaining;
    verdict.completions := 0;
  end;
  deliver(verdict);
end;

rule "table: completion on idle entry"
  takes_unexpected()
==>
var
  verdict: verdict_t;
begin
  verdict := no_verdict();
  verdict.unexpected := true;
  deliver(verdict);
end;

rule "table: split completion"
  takes_split()
==>
var
  verdict: verdict_t;
begin
  alias entry: table[side_of(link.requester)][link.tag] do
    verdict := no_verdict();
    verdict.paired := true;
    verdict.byte_count_error := link.byte_count != entry.remaining;
    entry.remaining := entry.remaining - link.payload;
    entry.completions := entry.completions + 1;
    verdict.remaining := entry.remaining;
    verdict.completions := entry.completions;
  end;
  deliver(verdict);
end;

rule "table: last completion"
  takes_last()
==>
var
  verdict: verdict_t;
begin
  alias entry: table[side_of(link.requester)][link.tag] do
    -- Excess data closes the entry like the exact amount
    verdict := no_verdict();
    verdict.paired := true;
    verdict.ends := true;
    verdict.byte_count_error := link.byte_count != entry.remaining;
    verdict.completions := entry.completions + 1;
    undefine entry;
    entry.outstanding := false;
  end;
  deliver(verdict);
end;

rule "table: completion without data"
  takes_no_data()
==>
var
  verdict: verdict_t;
begin
  alias entry: table[side_of(link.requester)][link.tag] do
    verdict := no_verdict();
    verdict.paired := true;
    verdict.ends := true;
    verdict.byte_count_error := link.byte_count != entry.remaining;
    verdict.completions := entry.completions + 1;
    undefine entry;
    entry.outstanding := false;
  end;
  deliver(verdict);
end;

rule "table: unsuccessful completion"
  takes_unsuccessful()
==>
var
  verdict: verdict_t;
begin
  alias entry: table[side_of(link.requester)][link.tag] do
    verdict := no_verdict();
    verdict.paired := true;
    verdict.ends := true;
    verdict.completions := entry.completions + 1;
    undefine entry;
    entry.outstanding := false;
  end;
  deliver(verdict);
end;

-- Properties

invariant "every header meets exactly one reaction"
  link.full -> handler_count() = 1;

invariant "each live entry belongs to its own requester's request"
  !link.full ->
  forall side: side_t do
    forall tag: tag_t do
      table[side][tag].outstanding = requests[side][tag].live
      & (requests[side][tag].live ->
           table[side][tag].remaining
             = requests[side][tag].requested - requests[side][tag].delivered
           & table[side][tag].completions = requests[side][tag].completions)
    end
  end;

liveness "the table can return to all idle"
  !link.full &
  forall side: side_t do
    forall tag: tag_t do
      !table[side][tag].outstanding
    end
  end;
