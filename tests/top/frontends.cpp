// =============================================================================
// frontends.cpp    Sixteen model front ends on their cables
// =============================================================================

#include "frontends.hpp"

#include <algorithm>
#include <cmath>

namespace tb {

using namespace hubmodel;

namespace {

// The hub counts eight crossings ahead of the front ends (the relay delay),
// and its link stage sees the comma within the round trip of the longest
// cable and a few clk_core cycles, under four crossings in all.
constexpr uint64_t kRelayCrossings = 8;
constexpr uint64_t kRealignSlack   = kRelayCrossings + 4;

// The switch back to PLL_T and the release of the link reset follow the lock
// hold within about 650 ns (specification, Section 12.3) and the clk_ctrl
// synchronizers, all well inside 2 us.
constexpr int64_t kReleaseMargin = 2000000;

}  // namespace

int64_t EdgeHistory::find(int64_t time) const
{
    if (count_ == 0)
        return -1;
    uint64_t low = oldest();
    uint64_t high = count_ - 1;
    if (at(low) > time)
        return -1;
    if (at(high) <= time)
        return static_cast<int64_t>(high);
    while (high - low > 1) {
        const uint64_t middle = low + (high - low) / 2;
        if (at(middle) <= time)
            low = middle;
        else
            high = middle;
    }
    return static_cast<int64_t>(low);
}

FrontEnds::FrontEnds(const CableConfig& cables, uint64_t seed) : cables_(cables), rng_(seed ^ 0x5EEDF00DULL)
{
    for (unsigned k = 0; k < 16; ++k)
        drift_offset_[k] = rng_.uniform();
}

void FrontEnds::set_traffic(const TrafficConfig& config)
{
    generator_ = std::make_unique<TrafficGenerator>(config);
}

double FrontEnds::phase_ps(unsigned link, int64_t time) const
{
    const double cable = 2.0 * cables_.length_m[link] * cables_.delay_ps_per_m + cables_.extra_ps[link];
    const double cycles = time * 1e-6 / cables_.drift_period_us + drift_offset_[link];
    const double fraction = cycles - std::floor(cycles);
    const double triangle = fraction < 0.5 ? 4.0 * fraction - 1.0 : 3.0 - 4.0 * fraction;
    return cable + cables_.drift_ps * triangle;
}

// -----------------------------------------------------------------------------
// Commands on fe_cmd
// -----------------------------------------------------------------------------

void FrontEnds::command_bit(bool bit, bool rising)
{
    (void)rising;
    if (left_ == 0) {
        if (bit) {
            left_ = 7;
            shift_ = 0;
            // the crossing of a command is the one of its start bit
            calibration_start_ = extended_id(epoch_, static_cast<int64_t>(count_));
        }
        return;
    }
    shift_ = static_cast<uint8_t>((shift_ << 1) | (bit ? 1 : 0));
    if (--left_ == 0)
        command(static_cast<uint8_t>((shift_ >> 4) & 7), static_cast<uint8_t>(shift_ & 15));
}

void FrontEnds::command(uint8_t type, uint8_t value)
{
    (void)value;
    if (type == 1) {
        reset_pending_ = true;
        ++resets_;
    } else if (type == 2) {
        calibration_targets_[calibration_start_ + calibration_delay_] = true;
        ++calibrations_;
    }
}

// -----------------------------------------------------------------------------
// Crossings
// -----------------------------------------------------------------------------

void FrontEnds::crossing_done(uint64_t physical)
{
    physical_ = physical + 1;
    const uint64_t event_id = extended_id(epoch_, static_cast<int64_t>(count_));

    Crossing crossing;
    if (beam_ && generator_ && !held_)
        crossing = generator_->next();
    crossing.number = count_;
    crossing.calibration = false;

    // one hit in every region
    const auto single = singles_.find(count_);
    if (single != singles_.end()) {
        for (unsigned p = 0; p < kPlanes; ++p)
            for (unsigned r = 0; r < kRegions; ++r)
                for (unsigned h = 0; h < single->second; ++h)
                    crossing.planes[p].push_back(
                        plane_address(r * 256 + 10 + (count_ + 3 * h) % 200, (count_ * 7 + 11 * h) % 500));
        singles_.erase(single);
    }

    // calibration pulses, a 2 x 2 block in every plane
    const auto mark = calibration_targets_.find(event_id);
    if (mark != calibration_targets_.end()) {
        const unsigned column = 5 + (count_ * 13) % 1000;
        const unsigned row = 5 + (count_ * 29) % 500;
        for (unsigned p = 0; p < kPlanes; ++p)
            for (unsigned dc = 0; dc < 2; ++dc)
                for (unsigned dr = 0; dr < 2; ++dr)
                    crossing.planes[p].push_back(plane_address(column + dc, row + dr));
        crossing.calibration = true;
        calibration_targets_.erase(mark);
        if (on_calibration)
            on_calibration(event_id);
    }

    // large fragments on one link
    for (const auto& burst : bursts_) {
        const unsigned plane = burst.first / 4;
        const unsigned region = burst.first % 4;
        for (unsigned h = 0; h < burst.second; ++h)
            crossing.planes[plane].push_back(plane_address(region * 256 + static_cast<unsigned>(rng_.below(256)),
                                                           static_cast<unsigned>(rng_.below(512))));
    }
    bursts_.clear();

    // isolated hits with the largest region tree, or a block of whole columns
    for (const Pattern& pattern : patterns_) {
        const unsigned plane = pattern.link / 4;
        const unsigned first_column = (pattern.link % 4) * 256;
        for (unsigned h = 0; h < pattern.hits; ++h) {
            if (pattern.isolated) {
                // Low seven row bits at 127 or 125, so that each region path
                // ends in two-bit codes and neighbouring columns never touch.
                const unsigned column = (h / 4) % 256;
                const unsigned row = 128 * (h % 4) + (column % 2 ? 125 : 127);
                crossing.planes[plane].push_back(plane_address(first_column + column, row));
            } else {
                crossing.planes[plane].push_back(plane_address(first_column + (h / kRows) % 256, h % kRows));
            }
        }
    }
    patterns_.clear();
    if (discard_next_ && on_discard)
        on_discard(event_id);
    discard_next_ = false;

    for (auto& plane : crossing.planes) {
        std::sort(plane.begin(), plane.end());
        plane.erase(std::unique(plane.begin(), plane.end()), plane.end());
    }
    if (on_crossing)
        on_crossing(event_id, crossing);

    const uint64_t ready = (physical + 1) * kTicksPerCrossing + latency_ticks_;
    for (unsigned k = 0; k < kLinks; ++k) {
        Fragment fragment = encode_fragment(static_cast<uint16_t>(count_), epoch_, k / 4, k % 4,
                                            region_hits(crossing.planes[k / 4], k % 4));
        if (fragment.bytes.empty())
            continue;

        SentFragment sent;
        sent.link = k;
        sent.event_id = event_id;
        sent.result.published = true;
        sent.result.header = fragment.header;
        sent.result.event_id = event_id;
        sent.result.hits = fragment.hits;

        std::vector<Character> characters = fragment.characters();
        if (!corruptions_[k].empty()) {
            const Corruption kind = corruptions_[k].front();
            corruptions_[k].pop_front();
            if (kind == Corruption::bad_character) {
                // K28.0 in the middle of the payload, disparity kept
                const size_t payload = fragment.bytes.size() - 6;
                characters[5 + payload / 2] = Character{true, 0x1C};
                sent.result.cause = DropCause::code_error;
            } else if (kind == Corruption::crc) {
                characters[characters.size() - 2].byte ^= 0x01;
                sent.result.cause = DropCause::payload_crc;
            }
            ++corrupted[k];
        }

        links_[k].queue.push(ready, characters);
        links_[k].in_flight.push_back(event_id);
        ++fragments_;
        if (on_fragment)
            on_fragment(sent);
    }

    // fragments of long-closed events
    for (const auto& behind : behind_) {
        const unsigned k = behind.first;
        const int64_t id = static_cast<int64_t>(count_ + kRelayCrossings) - static_cast<int64_t>(behind.second);
        std::vector<uint32_t> hits;
        for (unsigned h = 0; h < 3; ++h)
            hits.push_back(plane_address((k % 4) * 256 + 40 + h, 100 + 3 * h));
        const Fragment fragment =
            encode_fragment(static_cast<uint16_t>(id), epoch_, k / 4, k % 4, region_hits(hits, k % 4));

        // Not reported to the checker, because no record may change. An ID
        // that matches no event keeps the later EOFs paired with theirs.
        links_[k].queue.push(ready, fragment.characters());
        links_[k].in_flight.push_back(UINT64_MAX);
        ++fragments_;
    }
    behind_.clear();

    if (reset_pending_) {
        reset_pending_ = false;
        count_ = 0;
        ++epoch_;
    } else {
        ++count_;
    }
}

void FrontEnds::timing_locked(int64_t time)
{
    if (!lock_awaited_)
        return;
    lock_awaited_ = false;
    realign_time_ = time + lock_hold_ps_ + kReleaseMargin;
    for (auto& link : links_)
        link.realign_watch = true;
}

void FrontEnds::add_isolated(uint16_t links, unsigned hits, bool discard)
{
    for (unsigned k = 0; k < kLinks; ++k)
        if ((links >> k) & 1)
            patterns_.push_back({k, hits, true});
    discard_next_ = discard_next_ || discard;
}

void FrontEnds::add_block(unsigned link, unsigned hits)
{
    patterns_.push_back({link % kLinks, hits, false});
}

bool FrontEnds::queues_idle() const
{
    for (const auto& link : links_)
        if (!link.queue.idle())
            return false;
    return true;
}

// -----------------------------------------------------------------------------
// Bits on the cable
// -----------------------------------------------------------------------------

void FrontEnds::make_slot(unsigned link)
{
    Link& l = links_[link];
    const Character c = l.queue.next();
    if (l.realign_watch && c.k && c.byte == kComma && sample_time_ >= realign_time_) {
        l.realign_watch = false;
        if (on_realign)
            on_realign(link, extended_id(epoch_, static_cast<int64_t>(count_ + kRealignSlack)));
    }
    if (c.k && c.byte == kEof && !l.in_flight.empty()) {
        const uint64_t id = l.in_flight.front();
        l.in_flight.pop_front();
        if (on_sent)
            on_sent(link, id);
    }
    l.symbols.push_back(l.encoder.encode(c));
}

bool FrontEnds::bit(unsigned link, uint64_t index)
{
    Link& l = links_[link];
    const uint64_t slot = index / 10;
    if (slot < l.first_slot)
        return false;
    while (l.first_slot + l.symbols.size() <= slot)
        make_slot(link);
    while (l.first_slot + 64 < slot && l.symbols.size() > 1) {
        l.symbols.pop_front();
        ++l.first_slot;
    }
    const uint16_t symbol = l.symbols[slot - l.first_slot];
    return (symbol >> (9 - index % 10)) & 1;
}

int64_t FrontEnds::sample_time(unsigned link, int64_t time, int64_t tap_delay) const
{
    return time - tap_delay - static_cast<int64_t>(std::llround(phase_ps(link, time)));
}

bool FrontEnds::sample(unsigned link, int64_t time, int64_t tap_delay, const EdgeHistory& edges, uint64_t random)
{
    const int64_t at = sample_time(link, time, tap_delay);
    sample_time_ = at;
    const int64_t found = edges.find(at);
    if (found < 0)
        return false;
    const uint64_t n = static_cast<uint64_t>(found);
    const bool value = bit(link, n);
    const int64_t band = static_cast<int64_t>(cables_.jitter_ps);

    if (at - edges.at(n) < band && n > edges.oldest()) {
        const bool before = bit(link, n - 1);
        if (before != value)
            return (random & 1) ? value : before;
    }
    if (n + 1 < edges.count() && edges.at(n + 1) - at < band) {
        const bool after = bit(link, n + 1);
        if (after != value)
            return (random & 1) ? value : after;
    }
    return value;
}

}  // namespace tb
