// =============================================================================
// checker.cpp    Expected event records against the records hosts receive
// =============================================================================

#include "checker.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

namespace tb {

using namespace hubmodel;

namespace {

std::string hex(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "0x%llX", static_cast<unsigned long long>(value));
    return text;
}

std::string event_text(uint64_t id)
{
    char text[40];
    std::snprintf(text, sizeof text, "event %u:%llu", static_cast<unsigned>(id >> 32),
                  static_cast<unsigned long long>(id & 0xFFFFFFFFULL));
    return text;
}

}  // namespace

// =============================================================================
// Check
// =============================================================================

void Check::error(const std::string& text)
{
    if (errors_++ < 8)
        first_.push_back(text);
}

CheckResult Check::result(const std::string& summary) const
{
    CheckResult r;
    r.name = name_;
    r.pass = errors_ == 0;
    r.detail = summary;
    if (errors_) {
        r.detail += (r.detail.empty() ? "" : ", ") + std::to_string(errors_) + " errors";
        for (const auto& text : first_)
            r.detail += "\n      " + text;
        if (errors_ > first_.size())
            r.detail += "\n      ...";
    }
    for (const auto& text : notes_)
        r.detail += "\n      note: " + text;
    return r;
}

// =============================================================================
// Expectations
// =============================================================================

Checker::Checker(size_t mep_bytes, uint8_t source) : mep_bytes_(mep_bytes), source_(source)
{
    for (auto& host : hosts_)
        host.parser = std::make_unique<MepParser>(mep_bytes_);
}

void Checker::fragment(const SentFragment& sent)
{
    builder_.add(sent.link, sent.result);
    ++unsent_[sent.event_id];
    fragment_links_[sent.event_id] |= static_cast<uint16_t>(1u << sent.link);
}

void Checker::timing_lost(uint64_t from)
{
    for (Blind& b : blind_)
        b = Blind{true, from, false, 0};
}

void Checker::realigned(unsigned link, uint64_t bound)
{
    Blind& b = blind_[link % kLinks];
    if (b.open && !b.bounded) {
        b.bounded = true;
        b.bound = bound;
    }
}

bool Checker::blind(unsigned link, uint64_t id) const
{
    const Blind& b = blind_[link];
    return b.open && id >= b.from && (!b.bounded || id < b.bound);
}

void Checker::crossing(uint64_t event_id, int64_t now)
{
    for (EventRecordInput& input : builder_.take_until(event_id + 1)) {
        if (!truncation_flagged_)
            input.flags.truncated = 0;
        const bool falsified = falsify_next_;
        falsify_next_ = false;
        const uint64_t id = input.event_id;
        Expected& e = expected_[id];
        e.input = std::move(input);
        e.falsified = falsified;
        e.crossed = now;
        ++expected_total_;
        last_id_ = id;
        if (unsent_.find(id) == unsent_.end())
            due_.insert(id);
    }
}

void Checker::sent(unsigned link, uint64_t event_id)
{
    (void)link;
    auto it = unsent_.find(event_id);
    if (it == unsent_.end())
        return;
    if (--it->second == 0) {
        unsent_.erase(it);
        due_.insert(event_id);
    }
}

void Checker::falsify(const std::string& kind)
{
    if (kind == "record") {
        falsify_next_ = true;
        return;
    }
    const uint64_t id = last_id_ + 0x7FFF0000ULL;
    Expected& e = expected_[id];
    e.input.event_id = id;
    e.input.planes[0].push_back(1);
    e.taken = true;
    ++expected_total_;
}

bool Checker::take_due(EventRecordInput& event)
{
    // in ID order, and only once every older event is due as well
    auto it = expected_.lower_bound(next_source_id_);
    while (it != expected_.end() && it->second.taken)
        ++it;
    if (it == expected_.end() || !due_.count(it->first))
        return false;
    it->second.taken = true;
    next_source_id_ = it->first + 1;
    due_.erase(it->first);
    event = it->second.input;
    return true;
}

bool Checker::tolerated(uint64_t id) const
{
    for (const auto& range : tolerated_)
        if (id >= range.first && id <= range.second)
            return true;
    return false;
}

size_t Checker::outstanding() const
{
    size_t count = 0;
    for (const auto& entry : expected_)
        if (entry.second.copies == 0 && !entry.second.lost && !tolerated(entry.first))
            ++count;
    return count;
}

// =============================================================================
// Received MEPs
// =============================================================================

void Checker::restart_sequence(unsigned host)
{
    hosts_[host].parser = std::make_unique<MepParser>(mep_bytes_);
    hosts_[host].part.clear();
    hosts_[host].part_length = 0;
}

void Checker::mep(unsigned host, const std::vector<uint8_t>& payload, bool lost, uint16_t host_epoch, int64_t now)
{
    HostStream& stream = hosts_[host];
    const std::string where = "host " + std::to_string(host) + " MEP";

    if (std::getenv("TB_DUMP")) {
        std::printf("host %u MEP of %zu bytes%s:", host, payload.size(), lost ? " (lost)" : "");
        for (size_t i = 0; i < payload.size() && i < 160; ++i)
            std::printf("%s%02X", i % 8 ? "" : " ", payload[i]);
        std::printf("\n");
    }

    ParsedMep parsed;
    for (const std::string& e : stream.parser->parse(payload, parsed))
        meps.error(where + " " + std::to_string(parsed.header.sequence) + ": " + e);
    if (payload.size() < kMepHeaderBytes)
        return;

    const MepHeader& h = parsed.header;
    const std::string name = where + " " + std::to_string(h.sequence);
    next_sequence_[host] = (h.flags & kFlagHeaderOnly) ? h.sequence : h.sequence + 1;
    if (h.source != source_)
        meps.error(name + ": source " + hex(h.source) + ", hub number is " + hex(source_));
    if (h.host_epoch != host_epoch)
        meps.error(name + ": host epoch " + std::to_string(h.host_epoch) + ", host sends " +
                   std::to_string(host_epoch));
    if (h.flags & kFlagStore)
        meps.error(name + ": store flag set without an injected store error");
    if (h.flags & kFlagHeaderOnly)
        return;

    // records, joined across MEPs
    size_t position = kMepHeaderBytes;
    const size_t size = std::min<size_t>(payload.size(), h.length);
    if (stream.part_length) {
        if (!(h.flags & kFlagContinued)) {
            stream.part.clear();
            stream.part_length = 0;
        } else {
            const size_t take = std::min(stream.part_length - stream.part.size(), size - position);
            stream.part.insert(stream.part.end(), payload.begin() + static_cast<long>(position),
                               payload.begin() + static_cast<long>(position + take));
            stream.part_lost = stream.part_lost || lost;
            position += take;
            if (stream.part.size() == stream.part_length) {
                record(stream.part.data(), stream.part.size(), stream.part_lost, host, now);
                stream.part.clear();
                stream.part_length = 0;
            }
        }
    }

    int reset_count = -1;
    while (position + 8 <= size) {
        const uint64_t header = get_word(payload.data() + position);
        const size_t length = static_cast<size_t>(header >> 50) * 8;
        if (length < 8)
            break;
        const int count = static_cast<int>((header >> 32) & 0xFF);
        if (reset_count >= 0 && count != reset_count)
            meps.error(name + ": records of two event-ID epochs, not closed at the resynchronization");
        reset_count = count;
        if (position + length > size) {
            stream.part.assign(payload.begin() + static_cast<long>(position), payload.begin() + static_cast<long>(size));
            stream.part_length = length;
            stream.part_lost = lost;
            break;
        }
        record(payload.data() + position, length, lost, host, now);
        position += length;
    }
}

void Checker::record(const uint8_t* data, size_t size, bool lost, unsigned host, int64_t now)
{
    const uint64_t id = get_word(data) & 0xFFFFFFFFFFULL;
    record_bytes_ += size;
    ++received_;
    const std::string name = "host " + std::to_string(host) + " " + event_text(id);

    auto it = expected_.find(id);
    if (it == expected_.end()) {
        if (!tolerated(id)) {
            ParsedRecord parsed;
            parse_record(data, size, parsed);
            lossless.error(name + ": no such event was sent (" + std::to_string(size) + " bytes, planes " +
                           hex(parsed.planes) + ")");
        }
        return;
    }
    Expected& e = it->second;
    if (lost) {
        e.lost = true;
        ++lost_;
    } else if (++e.copies > 1) {
        lossless.error(name + ": received " + std::to_string(e.copies) + " times");
    } else {
        e.arrived = now;
        e.host = host;
    }

    EventRecordInput input = e.input;
    if (e.falsified)
        input.calibration = !input.calibration;
    const std::vector<uint8_t> bytes = event_record(input);
    if (bytes.size() == size && std::equal(bytes.begin(), bytes.end(), data)) {
        ++exact_;
        return;
    }
    if (tolerated(id)) {
        ParsedRecord parsed;
        const auto errors = parse_record(data, size, parsed);
        if (!errors.empty())
            records.error(name + ": " + errors.front());
        return;
    }
    uint16_t links = 0;
    if (!e.falsified && flagged_missing(e, data, size, links)) {
        flagged_.push_back({id, links});
        return;
    }
    records.error(name + ": " + describe(bytes, data, size));
}

// The record equals the expected one with the fragments of its missing links
// taken out, and each of those links was still out when the event was sent.
bool Checker::flagged_missing(const Expected& e, const uint8_t* data, size_t size, uint16_t& links) const
{
    ParsedRecord got;
    if (!parse_record(data, size, got).empty() || !got.flags.missing)
        return false;
    links = got.flags.missing;

    EventRecordInput input = e.input;
    for (unsigned k = 0; k < kLinks; ++k) {
        const uint16_t bit = static_cast<uint16_t>(1u << k);
        if (!(links & bit))
            continue;
        if (!blind(k, input.event_id))
            return false;
        auto& plane = input.planes[k / kRegions];
        plane.erase(std::remove_if(plane.begin(), plane.end(), [k](uint32_t address) { return address >> 17 == k % kRegions; }),
                    plane.end());
        input.flags.truncated &= static_cast<uint16_t>(~bit);
        input.flags.dropped &= static_cast<uint16_t>(~bit);
    }
    input.flags.missing |= links;
    const std::vector<uint8_t> bytes = event_record(input);
    return bytes.size() == size && std::equal(bytes.begin(), bytes.end(), data);
}

std::string Checker::describe(const std::vector<uint8_t>& expected, const uint8_t* data, size_t size) const
{
    ParsedRecord want, got;
    parse_record(expected.data(), expected.size(), want);
    const auto errors = parse_record(data, size, got);
    if (!errors.empty())
        return "does not parse: " + errors.front();

    std::string text;
    auto add = [&](const std::string& part) { text += (text.empty() ? "" : ", ") + part; };
    if (want.length != got.length)
        add("length " + std::to_string(got.length) + " bytes, expected " + std::to_string(want.length));
    if (want.calibration != got.calibration)
        add(std::string("source bit ") + (got.calibration ? "1" : "0"));
    if (want.planes != got.planes)
        add("planes " + hex(got.planes) + ", expected " + hex(want.planes));
    if (!(want.flags == got.flags))
        add("flags incomplete " + hex(got.flags.incomplete) + " missing " + hex(got.flags.missing) + " dropped " +
            hex(got.flags.dropped) + " truncated " + hex(got.flags.truncated) + ", expected " +
            hex(want.flags.incomplete) + " " + hex(want.flags.missing) + " " + hex(want.flags.dropped) + " " +
            hex(want.flags.truncated));
    for (unsigned p = 0; p < kPlanes; ++p) {
        if (want.plane[p].hits != got.plane[p].hits)
            add("plane " + std::to_string(p) + " " + std::to_string(got.plane[p].hits.size()) + " hits, expected " +
                std::to_string(want.plane[p].hits.size()));
        else if (want.plane[p].clusters.size() != got.plane[p].clusters.size())
            add("plane " + std::to_string(p) + " " + std::to_string(got.plane[p].clusters.size()) +
                " clusters, expected " + std::to_string(want.plane[p].clusters.size()));
    }
    if (text.empty()) {
        size_t i = 0;
        while (i < size && i < expected.size() && data[i] == expected[i])
            ++i;
        add("first difference at byte " + std::to_string(i));
    }
    return text;
}

void Checker::finish(std::vector<CheckResult>& results)
{
    unsigned missing = 0, tolerated_missing = 0;
    for (const auto& entry : expected_) {
        const Expected& e = entry.second;
        if (e.copies > 0 || e.lost)
            continue;
        if (tolerated(entry.first)) {
            ++tolerated_missing;
            continue;
        }
        const auto sent = fragment_links_.find(entry.first);
        bool unseen = sent != fragment_links_.end() && sent->second != 0;
        for (unsigned k = 0; unseen && k < kLinks; ++k)
            if ((sent->second >> k) & 1)
                unseen = blind(k, entry.first);
        if (unseen) {
            ++blind_absent_;
            continue;
        }
        ++missing;
        lossless.error(event_text(entry.first) + " never arrived");
    }

    // a bound learnt after a record was accepted must still cover it
    for (const auto& entry : flagged_)
        for (unsigned k = 0; k < kLinks; ++k)
            if (((entry.second >> k) & 1) && !blind(k, entry.first))
                records.error("host record " + event_text(entry.first) + " flags link " + std::to_string(k) +
                              " missing after its first comma from " + event_text(blind_[k].bound));
    if (!flagged_.empty() || blind_absent_) {
        std::string bounds;
        for (unsigned k = 0; k < kLinks; ++k)
            if (blind_[k].open && blind_[k].bounded)
                bounds += (bounds.empty() ? "" : ", ") + std::to_string(k) + " " + event_text(blind_[k].bound).substr(6);
        records.note(std::to_string(flagged_.size()) + " records flag a link missing before its first comma after "
                     "the link reset, " + std::to_string(blind_absent_) + " events had fragments only on such links; "
                     "realignment bounds by link: " + bounds);
    }

    results.push_back(records.result(std::to_string(exact_) + " of " + std::to_string(received_) +
                                     " records equal to the model"));
    results.push_back(lossless.result(std::to_string(expected_total_) + " expected, " + std::to_string(missing) +
                                      " missing, " + std::to_string(lost_) + " lost on the wire by the scenario, " +
                                      std::to_string(tolerated_missing) + " absent where the scenario allows"));
    results.push_back(meps.result(""));
    results.push_back(frames.result(""));
    if (deliver_)
        delivery_check(results);
}

// =============================================================================
// Delivery time
// =============================================================================

void Checker::deliver_within(uint64_t from, int64_t limit)
{
    deliver_ = true;
    deliver_from_ = from;
    deliver_limit_ = limit;
}

// Events lost on the wire by the scenario, or allowed to be absent, are
// left out. A run without a single event to check fails.
void Checker::delivery_check(std::vector<CheckResult>& results)
{
    auto us = [](int64_t ps) {
        char text[24];
        std::snprintf(text, sizeof text, "%.1f", static_cast<double>(ps) / 1e6);
        return std::string(text);
    };

    unsigned checked = 0;
    std::vector<int64_t> delays;
    int64_t slowest = -1;
    uint64_t slowest_id = 0;
    std::array<unsigned, 4> by_host{};
    for (auto it = expected_.lower_bound(deliver_from_); it != expected_.end(); ++it) {
        const Expected& e = it->second;
        if (e.lost || tolerated(it->first))
            continue;
        ++checked;
        if (e.copies == 0) {
            delivery.error(event_text(it->first) + " never arrived, due " + us(deliver_limit_) +
                           " us after its crossing");
            continue;
        }
        const int64_t took = e.arrived - e.crossed;
        delays.push_back(took);
        ++by_host[e.host & 3];
        if (took > slowest) {
            slowest = took;
            slowest_id = it->first;
        }
        if (took > deliver_limit_)
            delivery.error(event_text(it->first) + " reached host " + std::to_string(e.host) + " " + us(took) +
                           " us after its crossing, limit " + us(deliver_limit_) + " us");
    }
    if (checked == 0)
        delivery.error("no expected event from " + event_text(deliver_from_) + " on, so the check cannot decide");

    std::string summary = std::to_string(checked) + " events from " + event_text(deliver_from_) + " on";
    if (slowest >= 0)
        summary += ", slowest " + event_text(slowest_id) + " after " + us(slowest) + " us, received by hosts 0 to 3: " +
                   std::to_string(by_host[0]) + " " + std::to_string(by_host[1]) + " " + std::to_string(by_host[2]) +
                   " " + std::to_string(by_host[3]);

    // mean delay of the earlier and later half, in event-ID order
    if (delays.size() >= 2) {
        const size_t half = delays.size() / 2;
        auto mean = [&delays](size_t from, size_t to) {
            double sum = 0.0;
            for (size_t i = from; i < to; ++i)
                sum += static_cast<double>(delays[i]);
            return static_cast<int64_t>(sum / static_cast<double>(to - from));
        };
        summary += ", mean delay " + us(mean(0, half)) + " us over the first half and " +
                   us(mean(half, delays.size())) + " us over the second";
    }
    results.push_back(delivery.result(summary));
}

}  // namespace tb
